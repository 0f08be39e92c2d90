Whole sign-off at 813 ps
========================

``make signoff`` ran on a fresh clone of commit 31598d9, with ``build/``
linked to an empty folder under ``/var/cache`` and the locked limits beside
the checkout, at the default thread counts (8 for layout, 4 for synthesis).
It rebuilt both levels from RTL to GDS at 813 ps, wrote the tile's views, ran
the sign-off of both levels and the project's own checks, and ended
``13 passed, 0 open, 0 failed`` after 37 min 21 s (07:11 to 07:49 on 2026-12-22). DRC draws and other
runs went on beside it, so its times say little.

The layouts are those of the closure runs (``grade-813-closure``), byte for
byte: the tile's ``6_final.def`` has SHA-256 0d94ab57…, the top's
97e6d9dd…. ``signoff/pending`` is gone, since release 1.2's two own targets
gave way to the grade's, which both levels meet.

=====================  ======  =================================================
Step                   Time    Result
=====================  ======  =================================================
Tile sign-off          336 s   SIGNOFF PASS, 28 checks passed, lock included
Top sign-off           1051 s  SIGNOFF PASS, 30 checks passed, lock included
Tile clock report      39 s    pass, insertion 207.0 to 223.1 ps at SS, skew
                               16.1 ps, 18 spare flops named and left out
Top clock report       0 s     pass (written with the top's final layout)
Memory path timing     36 s    pass at SS and FF
Tile floorplan check   3 s     pass, 18 spare groups, reach 18.7 um, the
                               saturation case within 3.5 um
Top floorplan check    5 s     pass, 24 spare groups, reach 38.6 um outside
                               the tile row, cases within 15.3, 16.0 and
                               2.6 um
Feed points            1 s     pass
Tile scan shift        3 s     pass, 8 chains, 18 idle flops
Top scan shift         8 s     pass, 8 chains (seven of 4,128 flops, one
                               of 4,067), 24 idle flops
Four-state reset       0 s     pass
Mutant proofs          269 s   pass, 91 and 102 proved, both controls failing
Hierarchy checks       267 s   pass, all five
=====================  ======  =================================================

Sign-off summaries::

   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   note: the deck ran on 36 of the die's 48 windows (tile)
   note: the deck ran on 160 of the die's 800 windows (top)

Main figures
------------

=============================  =====================  =====================
Figure                         Tile                   Top
=============================  =====================  =====================
Clock period, func             813 ps                 813 ps
Setup slack, func, SS          +50.3 ps               +79.0 ps
Setup slack, func, TT / FF     +188.7 / +228.4 ps     +152.2 / +191.5 ps
Hold slack, func, FF           +5.0 ps                +3.0 ps
Hold slack, func, SS / TT      +17.7 / +10.9 ps       +23.0 / +10.5 ps
Setup slack, shift, SS         +4,237.3 ps            +258.7 ps
Synthesized cells              12,484                 11,079
Placed cells, spares apart     14,438                 15,622
Spare and tie cells            270 and 18             360 and 24
Cell area                      2,596.3 um2            2,505.2 um2
Die area                       4,383.0 um2            78,585.0 um2
Wire length                    78,981 um              161,519 um
Power (sign-off workload)      8.40 mW                119.06 mW
Static IR drop at SS           0.475% VDD, 0.435%     1.795% VDD, 1.965% VSS
Coverage, lines and branches   100%, 100%             100%, 100%
Mutants, all and control       30 of 30, 19 of 20     30 of 30, 17 of 20
DRC                            0                      0
=============================  =====================  =====================

Memory paths, worst over the six memories: write setup at SS +162.1 ps
(``u_outbuf_hi``), read setup at SS +423.3 ps, write hold at FF +12.3 ps.

Project checks
--------------

::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func ff setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 14.0 ps, shift 13.3 ps
   boundary_hold: PASS worst hold at ss over nine boundaries: func 52.2 ps, shift 50.8 ps
   budgets_vs_flat: PASS setup ss worst flat 394.3 ps, at budget 96.9 ps; hold ff worst flat 14.0 ps, at budget 6.7 ps; hold ss worst flat 52.2 ps, at budget 8.3 ps
   clock_flat: PASS worst over ss, tt, ff: latency 412.2 ps (limit 595), block skew 68.6 ps (limit 100), tile pin spread 7.7 ps (limit 20), tile skew 16.1 ps (limit 60), tile insertion 221.8 ps (limit 250)
   twins_and_shares: PASS twins 225 of 225 on the same track, pins 457 of 457 at their place; SLVT tile 2.6%, top 2.7% (limit 32%); utilization tile 64.0%, top 52.7%; keep-out cells 0, nets 0

The views-against-flat table holds 12 rows within 0.05 ps. The flat
whole-design worst lies inside a tile for setup, 47.9 ps at SS in
``u_stripe0`` (an adder into ``alu_result_r3``), and at the top's input
buffer for hold, 5.7 ps at FF from ``s_axis_tdata[21]``.

What this run did not do
------------------------

* The DRC deck ran on the default draw of windows at both levels; further
  draws are in ``runs/drc-windows.rst``.
* The sign-off's LVS traced metal and vias to the cells' pins; ASAP7 has no
  LVS deck and no device was extracted. The memories have no layout and were
  taken as black boxes.
* No timing at 904 ps was run on these layouts.
