Tile sign-off passes
====================

The whole sign-off of the tile was run again on the same routed layout as
``stripe-signoff-1`` (``build/spf_stripe/6_final.def`` and ``6_final.gds`` of
``stripe-final-1``) at commit 39b99da, after the tile testbench's start flag
and period got initial values. Gate-level simulation had failed in every run
because the sign-off fills uninitialized bench variables at random, and a start
flag that came up 1 let the watchdog fire at time 0. With the flag at 0 the
gate-level runs pass, 24 of 24. The previous run (with ``--record``) wrote the
figures to ``runs/signoff.csv``, and this one compares with them.

Command: ``signoff run signoff/spf_stripe.toml -j 6``. The report, abridged::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  equiv        5 of 5 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 143 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 187 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  slack        30 of 30 items passed, 188 s
   PASS  crossings    2 of 2 items passed, 194 s
   PASS  routing      6 of 6 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 435 s
   PASS  exceptions   3 of 3 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 451 s
   PASS  clocks       10 of 10 items passed, 451 s
   PASS  sdc          20 of 20 items passed, 452 s
   PASS  power        3 of 3 items passed, 499 s
   PASS  rtl          5 of 5 items passed, 540 s
   PASS  bench        15 of 15 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 655 s
   PASS  ir           2 of 2 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  drc          3 of 3 items passed, 898 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_stripe_latency_cycles=5 synth_cells=12470 die_area_um2=4383 core_area_um2=4057.7 cell_area_um2=2774.4 wire_length_um=82588 power_mw=8.5
   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

No pending row remains for the tile. The IR drop still passes by only
0.002 points (0.498% of 0.5%), as the first run showed.
