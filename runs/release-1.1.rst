Release 1.1
===========

Release 1.1 is commit 50fe192. It takes back the power and area that hold
repair and the memories' clocks spent in release 1.0 (commit c9b77bc), at
the same outlines, pins, supply pins and pin order files. The closure is
recorded in ``stripe-hold-recovery`` and ``fabric-memory-clocks``, the whole
sign-off in ``make-signoff-5`` (a clean clone of bdd1d80, whose flow and
sources equal release 1.1's, ended ``12 passed, 0 open, 0 failed``), and the
further DRC draws in ``drc-windows``.

Release runs
------------

``signoff run --release`` ran at both levels, each with its own ``--out``,
in the clean clone of ``make-signoff-5`` on its build, with the locked limits
beside the checkout. The clone was at commit 4e3bdbd when the runs started
and was brought to 50fe192 while the top's run went on. The commits after
bdd1d80 change documents, run records and the tools' step table only.

=====  ==========  ========  ======================================================
Level  Started     Time      Verdict
=====  ==========  ========  ======================================================
tile   18:41:46    9 min     SIGNOFF PASS, 28 checks passed, lock included
top    18:41:46    23 min    SIGNOFF PASS, 30 checks passed, lock included
=====  ==========  ========  ======================================================

::

   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs gave the figures of ``make-signoff-5``: tile 7.76 mW, +28.2 ps of
setup at SS, +3.5 ps of hold at FF, 0.467% of drop; top 110.62 mW, +110.6 ps,
+4.6 ps, 1.823% on VSS and 1.670% on VDD.

Hand-off
--------

``make handoff`` ran on a fresh clone of 50fe192 with ``build/`` linked to an
empty folder under ``/var/cache``. It rebuilt both levels, wrote the 19
hand-off files and the manifest, and ended with exit 0 after 9 min 5 s. The
hand-off constraint check passed for every SDC at SS, TT and FF (for example
``check_sdc: PASS build/handoff/spf_fabric_shift.sdc``). Against release 1.0's
hand-off, ``spf_stripe.lef``, ``spf_fabric.lef``, ``spf_stripe.pins`` and
``spf_fabric.pins`` are byte for byte the same. The layouts, netlists,
parasitics and Liberty views are new, the tile's SDCs carry the split hold
budget, and the top's SDCs differ only in their reference register.

=========================  ==========  =========================
File                       Bytes       Change from release 1.0
=========================  ==========  =========================
``spf_stripe.gds``         20,938,870  new layout
``spf_stripe.lef``         74,967      none
``spf_stripe.v``           2,517,183   new netlist
``spf_stripe_ss.lib``      1,157,016   new timing
``spf_stripe_tt.lib``      1,186,914   new timing
``spf_stripe_ff.lib``      1,188,248   new timing
``spf_stripe_ss.spef``     18,300,250  new parasitics
``spf_stripe_tt.spef``     18,300,259  new parasitics
``spf_stripe_ff.spef``     18,300,251  new parasitics
``spf_stripe_func.sdc``    195,851     split hold budget
``spf_stripe_shift.sdc``   188,558     split hold budget
``spf_fabric.gds``         67,651,916  new layout
``spf_fabric.lef``         55,297      none
``spf_fabric.v``           7,530,042   new netlist
``spf_fabric.spef``        19,919,152  new parasitics
``spf_fabric_func.sdc``    126,552     reference register
``spf_fabric_shift.sdc``   126,555     reference register
``spf_stripe.pins``        10,581      none
``spf_fabric.pins``        11,577      none
=========================  ==========  =========================

CI (``.ci/run``) ran on a fresh clone of 4e3bdbd with an empty home folder
and ended ``8 passed, 0 open, 0 failed`` in 9 min 44 s.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of ``make-signoff-3`` and its layouts,
release 1.1's those of ``make-signoff-5``. Hold cells are the cells named
``hold`` and a number in the routed DEF, counted by end class with
``scripts/hold_buffers.tcl``. Power is that of the sign-off workload, by group
with ``scripts/power_groups.py``.

======================================  ======================  ======================
Figure                                  Release 1.0             Release 1.1
======================================  ======================  ======================
Tile placed cells                       16,893                  14,269
Tile hold cells                         2,722                   524
… at data inputs                        1,733                   463
… at scan inputs                        879                     35
… at scan enables                       54                      0
… at output ports, other                56                      26
Tile power                              8.521 mW                7.760 mW
… flops                                 3.594                   3.656
… combinational                         2.503                   2.565
… clock buffers and gates               0.996                   0.948
… hold cells                            0.786                   0.108
… other buffers                         0.642                   0.483
Tile IR drop, VDD / VSS                 0.498% / 0.443%         0.467% / 0.426%
Tile setup at SS                        +9.5 ps                 +28.2 ps
Tile hold at FF / SS                    +5.3 / +16.2 ps         +3.5 / +16.8 ps
Tile clock buffers                      300 BUFx12, 0.976 mW    149 BUFx12, 0.928 mW
Tile insertion at SS                    201.7 to 222.2 ps       204.4 to 218.3 ps
Tile skew at SS                         20.5 ps                 13.8 ps
Top placed cells                        18,408                  15,891
Top hold cells                          2,888                   926
… at memory inputs                      1,022                   67
… at data inputs                        1,410                   376
… at scan inputs                        260                     291
… at output ports, other                196                     192
Top power, tiles and 3 mW a memory      126.86 mW               110.62 mW
… memories' models                      30.680                  21.378
… hold cells                            1.027                   0.134
… top's own cells                       40.693                  30.543
Top IR drop, VDD / VSS                  1.883% / 2.048%         1.670% / 1.823%
Top setup at SS                         +56.6 ps                +110.6 ps
Top hold at FF / SS                     +7.8 / +22.0 ps         +4.6 / +21.9 ps
Views against flat, 12 cases            within 0.05 ps          within 0.05 ps
Flat boundary hold at FF, func / shift  +57.7 / +64.0 ps        +22.0 / +20.1 ps
Flat boundary hold at SS, func / shift  +121.8 ps / not run     +61.7 / +71.2 ps
Twins on the same track, pins placed    225 of 225, 457 of 457  225 of 225, 457 of 457
Tile pins at the top, spread            3.1 ps                  5.3 ps
Root to flop, latest at SS              406.0 ps                421.8 ps
Block skew (flat)                       35.0 ps                 66.3 ps
Keep-out                                clean                   clean
SLVT, tile / top                        6.2% / 4.2%             4.4% / 2.7%
Die areas, tile / top                   4,383.0 / 78,585.0 um2  4,383.0 / 78,585.0 um2
DRC windows checked, tile / top         36 / 160 (one draw)     48 / 395 (five draws)
======================================  ======================  ======================

The memory clock pins come 30 to 57 ps before the registers at SS, which is
most of the larger block skew. Tile insertion is the same in every instance
(202.7 to 216.5 ps in each of the eight, flat at SS).

Listed misses and weaknesses
----------------------------

* No target of the release was missed.
* The top's other 405 DRC windows were not checked.
* The sign-off still counts mutants 91, 97, 98 and 102 as survivors; 91 and
  102 are proved in ``formal/``, 102 only under the interface's reset rule,
  and 97 and 98 are argued only.
* The testbenches can no longer see read data captured a cycle late (design
  review, MC-1), and a mutant that ties a memory clock gate's enable high
  would survive (not drawn, not proved).
* The hierarchy's shift sessions leave ``scan_en`` free and read hold at
  -8.5 ps at FF on ``scan_en`` into the drain's scan enables, a path that
  both sign-off modes hold constant.
* Hold at FF is met by 3.5 ps in the tile and 4.6 ps at the top.
* The memories have typical views only, so their timing and power are
  estimates, and ASAP7 has no LVS deck.
