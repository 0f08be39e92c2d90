Release 1.2
===========

Release 1.2 is commit ffb6b4e. It adds groups of spare cells to both levels
for metal-only changes, the spare maps to the hand-off, and the top's scan
segments stitched along its clock tree, at the same outlines, pins, supply
pins and pin order files as release 1.1 (commit 50fe192) and with the same
RTL. The closure is recorded in ``spare-cells``, the whole sign-off in
``make-signoff-7`` (a clean clone of 821fd19 ended ``13 passed, 0 open, 0
failed``), and the further DRC draws in ``drc-windows``. The commits after
821fd19 change documents, run records, the tools' step table and the CI
placement check (``flow/common/checks.tcl``, run only by ``make ci``).

Release runs
------------

``signoff run --release`` ran at both levels in the clean clone of
``make-signoff-7`` on its build, with the locked limits beside the checkout,
after the clone was brought to ffb6b4e.

=====  ==========  ========  ======================================================
Level  Started     Time      Verdict
=====  ==========  ========  ======================================================
tile   23:08:56    7 min     SIGNOFF PASS, 28 checks passed, lock included
top    23:16:15    18 min    SIGNOFF PASS, 30 checks passed, lock included
=====  ==========  ========  ======================================================

::

   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs gave the figures of ``make-signoff-7``: tile 7.72 mW, +6.1 ps of
setup at SS, +5.3 ps of hold at FF, 0.471% of drop on VDD and 0.434% on VSS;
top 110.60 mW, +123.8 ps, +11.0 ps, 1.678% on VDD and 1.812% on VSS.
``signoff/pending`` held the tile's two missed targets as the project's own
rows, which the release runs do not judge.

Hand-off
--------

``make handoff`` ran on a fresh clone of ffb6b4e with ``build/`` linked to an
empty folder under ``/var/cache``. It rebuilt both levels, wrote the 21
hand-off files and the manifest, and ended with exit 0 after 6 min 31 s. The
hand-off constraint check passed for every SDC at SS, TT and FF (for example
``check_sdc: ss hold 11.941 ps hand-off, 11.941 ps project`` for the tile's
functional SDC). Against release 1.1's hand-off, ``spf_stripe.lef``,
``spf_fabric.lef``, ``spf_stripe.pins`` and ``spf_fabric.pins`` are byte for
byte the same, and the four SDCs differ only in their reference register.

=========================  ==========  =========================
File                       Bytes       Change from release 1.1
=========================  ==========  =========================
``spf_stripe.gds``         20,346,754  new layout, 16 spare groups
``spf_stripe.lef``         74,967      none
``spf_stripe.v``           2,520,445   new netlist
``spf_stripe_ss.lib``      1,170,926   new timing
``spf_stripe_tt.lib``      1,190,626   new timing
``spf_stripe_ff.lib``      1,183,652   new timing
``spf_stripe_ss.spef``     17,564,867  new parasitics
``spf_stripe_tt.spef``     17,564,867  new parasitics
``spf_stripe_ff.spef``     17,564,866  new parasitics
``spf_stripe_func.sdc``    183,995     reference register
``spf_stripe_shift.sdc``   184,910     reference register
``spf_fabric.gds``         67,091,270  new layout, 22 spare groups
``spf_fabric.lef``         55,297      none
``spf_fabric.v``           7,543,844   new netlist
``spf_fabric.spef``        20,391,059  new parasitics
``spf_fabric_func.sdc``    123,657     reference register
``spf_fabric_shift.sdc``   125,976     reference register
``spf_stripe.pins``        10,581      none
``spf_fabric.pins``        11,577      none
``spf_stripe_spares.csv``  16,563      new, 256 rows
``spf_fabric_spares.csv``  23,076      new, 352 rows
=========================  ==========  =========================

CI (``.ci/run``) ran on a fresh clone of ffb6b4e with an empty home folder
and ended ``8 passed, 0 open, 0 failed`` in 9 min 32 s.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of ``make-signoff-5`` and its layouts,
release 1.2's those of ``make-signoff-7``. Cells are counted by class in the
routed DEF, hold cells by end class with ``scripts/hold_buffers.tcl``, power
on the sign-off workload by group with ``scripts/power_groups.py``.

======================================  ======================  ======================
Figure                                  Release 1.1             Release 1.2
======================================  ======================  ======================
Tile cells: logic, clock, hold          13,544, 201, 524        13,531, 202, 554
Tile spares and their tie cells         none                    240 and 16
Tile taps                               1,041                   1,041
Tile hold cells at data inputs          463                     483
… at scan inputs                        35                      39
… at output ports, other                26                      32
Tile power                              7.760 mW                7.719 mW
… flops                                 3.656                   3.647
… combinational                         2.565                   2.567
… clock buffers and gates               0.948                   0.933
… hold cells                            0.108                   0.114
… other buffers                         0.483                   0.456
… spares                                none                    0.003
Tile IR drop, VDD / VSS                 0.467% / 0.426%         0.471% / 0.434%
Tile setup at SS                        +28.2 ps                +6.1 ps
Tile hold at FF / SS                    +3.5 / +16.8 ps         +5.3 / +12.0 ps
Tile insertion at SS                    204.4 to 218.3 ps       202.5 to 219.5 ps
Tile skew at SS                         13.8 ps                 17.0 ps
Tile utilization                        62.2%                   62.8%
Top cells: logic, clock, hold           14,796, 169, 926        14,993, 201, 549
Top spares and their tie cells          none                    330 and 22
Top hold cells at data inputs           376                     426
… at scan inputs                        291                     41
… at memory inputs                      67                      41
… at output ports, other                192                     41
Top power, tiles and 3 mW a memory      110.62 mW               110.60 mW
… memories' models                      21.378                  21.367
… spares                                none                    0.003
Top IR drop, VDD / VSS                  1.670% / 1.823%         1.678% / 1.812%
Top setup at SS                         +110.6 ps               +123.8 ps
Top hold at FF / SS                     +4.6 / +21.9 ps         +11.0 / +29.1 ps
Block skew, flat / clock report         66.3 / 73.6 ps          81.2 / 86.4 ps
Tile clock pins at the top              5.3 ps                  1.6 ps
Root to flop                            421.8 ps                418.7 ps
Boundary hold at FF, func / shift       +22.0 / +20.1 ps        +18.1 / +21.2 ps
Views against flat, 12 cases            within 0.05 ps          within 0.05 ps
Twins on track, pins at place           225 / 457               225 / 457
SLVT, tile / top                        4.4% / 2.7%             4.7% / 4.2%
Keep-out                                clean                   clean
======================================  ======================  ======================

Listed misses
-------------

* The tile's hold cells, 554 against at most 550 (5% over release 1.1's
  524), and its drop, 1.05% (VDD) and 1.97% (VSS) above release 1.1's
  against at most 1% plus the spares' own leakage. Both stand in
  ``signoff/pending`` with their causes (``spare-cells``).
* The DRC deck's coverage of the top's windows: see ``drc-windows``.
