First sign-off of the routed tile
=================================

``signoff run signoff/spf_stripe.toml -j 8`` was run on the routed tile of
``stripe-route-1`` (``build/spf_stripe/6_final.def`` and ``6_final.gds``, with
``1_synth.v`` as the synthesized netlist). It ran twice on the same layout.

First run
---------

The verdict was ``SIGNOFF FAIL`` with 23 checks passed and five failed::

   FAIL  structure  fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": e_cfg_target[7]
   FAIL  equiv      fail outputs: 8 of 225 outputs differ from the synthesised netlist: scan_out[0], ...
                    fail registers: 3674 of 3674 registers' next states differ from the synthesised netlist
   FAIL  rtl        (the same two items against the RTL)
   FAIL  gatesim    0 of 24 items passed
   ERROR record     runs/signoff.csv has no row for spf_stripe

The structure, equiv and rtl failures came from the configuration, which did
not yet list the scan added after synthesis nor the constant top bit of the
forwarded configuration target. Both entries were then added to the
configuration. Before that, ``make stripe-equiv-final`` proved the routed
netlist (before fill) equal to the RTL with ``scan_en`` at 0 and the scan
outputs removed::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Every gate-level run, on the synthesized and on the routed netlist alike,
ended at 0 s::

   run latency: vectors tests/cases/stripe/latency.hex, clock period 0.904 ns, CONTEXTS 6
   watchdog: run latency did not end after 8292 cycles
   SIGNOFF clock clk 0.000000 0

The RTL runs of the same bench pass (bench, 15 of 15), so the fault lies in
the gate-level set-up of the bench and not in the layout. It was not
diagnosed here and stands in ``signoff/pending``.

The layout checks passed: placement, grid, routing (0 router violations),
lvs, drc (0 violations, 15,784 markers in rules that stock blocks also
break, on 36 of 48 windows), ir, power, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions.

=============================  =============  ====================
Figure                         Value          Limit
=============================  =============  ====================
Setup slack, func, SS          +9.5 ps        0
Hold slack, func, FF           +5.3 ps        0
Hold slack, func, TT / SS      +8.6 / +16.2   0
Setup slack, shift, SS         +4,105 ps      0
Clock latency (mean, SS)       209.7 ps       250 ps
Clock skew                     20.3 ps        60 ps
Port skew                      8.0 ps         30 ps
IR drop                        0.498%         0.5%
Power at SS                    8.52 mW
Wire length                    82,588 um
Utilization                    69.1%
=============================  =============  ====================

The IR drop passes by 0.002 points, so any growth of the tile's power or any
change to its grid must be checked against it again.

Second run
----------

The second run read the configuration with the scan entry and the allowed
constant output, and ``signoff/pending`` with rows for gatesim and record::

   SIGNOFF OPEN spf_stripe (not signed off): 26 passed; open: gatesim, record

Structure, equiv and rtl passed, the last two compared with ``scan_en`` at 0
and without the scan outputs. The figures were the same as in the first run.
Gatesim failed as before, and record stays open until a run passes and its
figures are recorded. The mutants check passed with one survivor, in the
context-range compare that feeds ``u_cg_r1.enable``, which is for the
testbench to answer.
