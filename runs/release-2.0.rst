Release 2.0
===========

Release 2.0 is commit c6cf2f6, the 1,228.8 MHz speed grade: the functional
clock of both levels runs at 813 ps, at release 1.2's function, latency,
throughput, memories, outlines, pins, pin order files and supply pins. The
tile's port setup budgets are derived again from the top's flat timing, both
levels are synthesized and repaired at the new period, and the spare groups
are placed by each change case's reach at 813 ps. The RTL is unchanged. The
closure is recorded in ``grade-813-closure`` and ``spare-reach-813``, the
whole sign-off in ``make-signoff-8`` (a clean clone of 31598d9 ended ``13
passed, 0 open, 0 failed``), and the DRC draws in ``drc-windows``. The
commits between 31598d9 and c6cf2f6 change run records and documents only.

Release runs
------------

``signoff run --release`` ran at both levels in a clean clone of c6cf2f6,
with the locked limits beside the checkout, on a copy of the build of
``make-signoff-8``.

=====  ==========  ========  ======================================================
Level  Started     Time      Verdict
=====  ==========  ========  ======================================================
tile   07:52:23    6 min     SIGNOFF PASS, 28 checks passed, lock included
top    07:58:20    16 min    SIGNOFF PASS, 30 checks passed, lock included
=====  ==========  ========  ======================================================

::

   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs gave the figures of ``make-signoff-8``: tile 8.40 mW, +50.3 ps of
setup at SS, +5.0 ps of hold at FF, 0.475% of drop on VDD and 0.435% on VSS;
top 119.06 mW, +79.0 ps, +3.0 ps, 1.795% on VDD and 1.965% on VSS. There is
no ``signoff/pending``.

Hand-off
--------

``make handoff`` ran on a fresh clone of c6cf2f6 with ``build/`` linked to an
empty folder under ``/var/cache``. It rebuilt both levels to the same DEFs
as ``make-signoff-8`` (tile 0d94ab57…, top 97e6d9dd…), wrote the 21 hand-off
files and the manifest, and ended with exit 0 after 13 min 8 s, beside the
release runs and the DRC draws. The hand-off constraint check passed for
every SDC at SS, TT and FF (for example ``check_sdc: ss setup 47.868 ps
hand-off, 47.868 ps project`` for the tile's functional SDC). Against release
1.2's hand-off, ``spf_stripe.lef``, ``spf_fabric.lef``, ``spf_stripe.pins``
and ``spf_fabric.pins`` are byte for byte the same, so the outlines, pins,
pin order and supply pins are unchanged.

=========================  ==========  ==========================================
File                       Bytes       Change from release 1.2
=========================  ==========  ==========================================
``spf_stripe.gds``         20,314,600  new layout, 18 spare groups
``spf_stripe.lef``         74,967      none
``spf_stripe.v``           2,572,472   new netlist
``spf_stripe_ss.lib``      1,177,963   new timing, clock minimum period 765.2 ps
``spf_stripe_tt.lib``      1,212,681   new timing
``spf_stripe_ff.lib``      1,197,499   new timing
``spf_stripe_ss.spef``     16,451,774  new parasitics
``spf_stripe_tt.spef``     16,451,776  new parasitics
``spf_stripe_ff.spef``     16,451,775  new parasitics
``spf_stripe_func.sdc``    195,851     813 ps clock, new port budgets
``spf_stripe_shift.sdc``   183,086     new port budgets
``spf_fabric.gds``         66,967,160  new layout, 24 spare groups
``spf_fabric.lef``         55,297      none
``spf_fabric.v``           7,538,529   new netlist
``spf_fabric.spef``        19,865,796  new parasitics
``spf_fabric_func.sdc``    127,131     813 ps clock, 813 ps bound on ``rst_n``
``spf_fabric_shift.sdc``   126,555     813 ps bound on ``rst_n``
``spf_stripe.pins``        10,581      none
``spf_fabric.pins``        11,577      none
``spf_stripe_spares.csv``  18,593      288 rows
``spf_fabric_spares.csv``  25,238      384 rows
=========================  ==========  ==========================================

Every SDC also takes the new layout's reference register for its port
budgets. CI (``.ci/run``) ran on a fresh clone of a025da2, whose flow and
checks are those of c6cf2f6, with an empty home folder and ended ``8 passed,
0 open, 0 failed`` in 13 min 9 s.

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are those of ``make-signoff-7`` and its layouts,
release 2.0's those of ``make-signoff-8``. Cells are counted by class in the
routed DEF (clock counts buffers and gates, logic the rest), hold cells by end
class with ``scripts/hold_buffers.tcl``, power on the sign-off workload by
group with ``scripts/power_groups.py``.

======================================  ======================  ======================
Figure                                  Release 1.2             Release 2.0
======================================  ======================  ======================
Functional period                       904 ps                  813 ps
Tile port maxima: north, west, east     600, 600, 600 ps        300, 440, 450 ps
Tile cells: logic, clock, hold          13,531, 202, 554        13,559, 349, 530
Tile SLVT cells                         656 (4.6%)              348 (2.4%)
Tile spares and their tie cells         240 and 16              270 and 18
Tile taps                               1,041                   1,041
Tile hold cells at data inputs          483                     477
… at scan inputs                        39                      47
… at output ports, other                32                      6
Tile power                              7.719 mW                8.396 mW
… flops                                 3.647                   3.861
… combinational                         2.567                   2.817
… clock buffers and gates               0.933                   1.069
… hold cells                            0.114                   0.109
… other buffers                         0.456                   0.538
… spares                                0.003                   0.003
… leakage                               0.228                   0.210
Tile IR drop, VDD / VSS                 0.471% / 0.434%         0.475% / 0.435%
Tile setup at SS                        +6.1 ps                 +50.3 ps
Tile hold at FF / SS                    +5.3 / +12.0 ps         +5.0 / +17.7 ps
Tile insertion at SS                    202.5 to 219.5 ps       207.0 to 223.1 ps
Tile skew at SS                         17.0 ps                 16.1 ps
Tile utilization                        62.8%                   64.0%
Top cells: logic, clock, hold           14,993, 201, 549        14,851, 175, 596
Top SLVT cells                          638 (4.1%)              389 (2.5%)
Top spares and their tie cells          330 and 22              360 and 24
Top hold cells at data inputs           426                     393
… at scan inputs                        41                      40
… at memory inputs                      37                      54
… at output ports, other                45                      109
Top power, tiles and 3 mW a memory      110.60 mW               119.06 mW
… memories' models                      21.367                  23.664
… spares                                0.003                   0.004
… leakage of the top's own cells        1.056                   1.022
Top IR drop, VDD / VSS                  1.678% / 1.812%         1.795% / 1.965%
Top setup at SS                         +123.8 ps               +79.0 ps
Top hold at FF / SS                     +11.0 / +29.1 ps        +3.0 / +23.0 ps
Block skew, flat / clock report         81.2 / 86.4 ps          68.6 / 68.6 ps
Tile clock pins at the top              1.6 ps                  7.7 ps
Root to flop                            418.7 ps                412.2 ps
Boundary hold at FF, func / shift       +18.1 / +21.2 ps        +14.0 / +13.3 ps
Views against flat, 12 cases            within 0.05 ps          within 0.05 ps
Twins on track, pins at place           225 / 457               225 / 457
SLVT, hierarchy count, tile / top       4.7% / 4.2%             2.6% / 2.7%
Keep-out                                clean                   clean
======================================  ======================  ======================

The SLVT rows near the top of the table count the final DEF's standard
cells without taps, fill and spares; the hierarchy check counts its own set
of cells. Both are far under the 32% limit.

Listed misses
-------------

None of the grade's targets is missed. The top's spares are 2.3% of its
other cells, above the guide of 1% to 2% (``spare-reach-813``). The DRC
deck's coverage of the windows is in ``drc-windows``.
