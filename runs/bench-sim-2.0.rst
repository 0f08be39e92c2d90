Testbenches in the four-state simulator
=======================================

The sign-off runs both testbenches in Verilator with its own copies of the
memory models. ``make bench-sim`` runs the same twelve runs of each level,
with the same plusargs, in the four-state simulator, with the project's
model of ``fakeregfile_64x64`` and the kit's models of ``fakeram_256x64``
and of the clock gate, the models that the four-state reset check and the
scan shift also read. It ran at commit 81c524d on 2026-12-23 in 18 s, and
judges each run by its ``BENCH`` line, since the simulator exits with 0 on a
failed bench.

=====  ===============================  =======================================
Level  Result                           Failing runs
=====  ===============================  =======================================
tile   12 of 12 passed                  none
top    0 of 12 passed                   every run, 20 errors each
=====  ===============================  =======================================

::

   bench_sim: spf_fabric reset: BENCH FAIL (reset, 20 errors) (exit 0)
   bench_sim: spf_fabric s_axis_tready rose on edge 7 in 12 of 12 resets
   bench_sim: spf_fabric 0 of 12 runs passed

Every failing beat has its condition bits, ``tuser`` and seven of its eight
lanes unknown. A trace of the ``reset`` run found the first unknown value
that is used in the configuration store: a LOAD read back, from
``u_cfgstore_lo`` and ``u_cfgstore_hi``, words that the STORE before it had
written with many bits unknown. The kit's ``fakeram_256x64`` model writes a
word as the OR of the new data and the word already stored, so every bit
written as 0 keeps the array's unknown start. A small probe of the model
alone showed the same. The model that the sign-off compiles replaces the
word on a write, which is why the sign-off's bench passes. The clock gates
are not the cause: each gate's latch is unknown only in the first four
cycles of the initial reset, before its enable's registers are reset.

Given instead a model of the memory that replaces the word (a scratch file,
not in the repository), the same script passed 12 of 12 fabric runs, and
``s_axis_tready`` rose on the 7th edge in all 20 resets. With that model
the runs also passed from three random two-state starts. With the kit's
model and every register starting at 0, 7 of the 12 failed, because a
program stored over another keeps the old program's ones.

The RTL does not read a memory word that was never written: a LOAD of a
program that a complete STORE has not made valid is refused. So the miss
lies in the model, and the fabric's function is unchanged. It stays a
listed miss of the project's simulator runs until the project has its own
model of ``fakeram_256x64``, which release 2.0 does not change. The
four-state reset check passes with the kit's model, because it checks only
control outputs.
