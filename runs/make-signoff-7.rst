Whole sign-off of release 1.2
=============================

``make signoff`` ran on a fresh clone of commit 821fd19, with ``build/``
linked to an empty folder under ``/var/cache`` and the locked limits beside
the checkout, at the default thread counts (8 for layout, 4 for synthesis).
It rebuilt both levels from RTL to GDS, wrote the tile's views, ran the
sign-off of both levels and the project's own checks, and ended ``13 passed,
0 open, 0 failed`` after 36 min 35 s (22:24 to 23:01 on 2026-12-21). Three
other runs ran beside it, so its times say little.

The layouts are those of ``make-signoff-6`` and of the closure runs: the
tile's ``6_final.def`` has SHA-256 54e25f41…, the top's a9134000….
``signoff/pending`` held the tile's two missed targets of release 1.2, which
are the project's own rows, and neither sign-off counted them.

=====================  ======  =================================================
Step                   Time    Result
=====================  ======  =================================================
Tile sign-off          360 s   SIGNOFF PASS, 28 checks passed, lock included
Top sign-off           1021 s  SIGNOFF PASS, 30 checks passed, lock included
Tile clock report      35 s    pass, insertion 202.5 to 219.5 ps at SS, skew
                               17.0 ps, 16 spare flops named and left out
Top clock report       0 s     pass (written with the top's final layout)
Memory path timing     35 s    pass at SS and FF
Tile floorplan check   2 s     pass, 16 spare groups, reach 17.8 um
Top floorplan check    4 s     pass, 22 spare groups, reach 38.3 um
Feed points            0 s     pass
Tile scan shift        2 s     pass, 8 chains (460 x 7, 454), 16 idle flops
Top scan shift         5 s     pass, 8 chains (4,127 x 7, 4,074), 22 idle flops
Four-state reset       1 s     pass, 417 cycles without an unknown value
Mutant proofs          235 s   pass, 91 and 102 proved, both controls failing
Hierarchy checks       240 s   pass, all five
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
Setup slack, func, SS          +6.1 ps                +123.8 ps
Setup slack, func, TT / FF     +93.5 / +138.4 ps      +197.5 / +236.0 ps
Hold slack, func, FF           +5.3 ps                +11.0 ps
Hold slack, func, SS / TT      +12.0 / +10.5 ps       +29.1 / +18.3 ps
Setup slack, shift, SS         +4,102.1 ps            +404.8 ps
Synthesized cells              12,470                 11,131
Placed cells, spares apart     14,287                 15,743
Spare and tie cells            240 and 16             330 and 22
Cell area                      2,546.6 um2            2,519.9 um2
Die area                       4,383.0 um2            78,585.0 um2
Wire length                    85,630 um              163,106 um
Power (sign-off workload)      7.72 mW                110.60 mW
Static IR drop at SS           0.471% VDD, 0.434%     1.678% VDD, 1.812% VSS
Coverage, lines and branches   100%, 100%             100%, 100%
Mutants, all and control       30 of 30, 19 of 20     30 of 30, 17 of 20
DRC                            0                      0
=============================  =====================  =====================

Memory paths, worst over the six memories: write setup at SS +223.5 ps,
read setup at SS +517.9 ps, write hold at FF +12.4 ps.

Project checks
--------------

::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func ff setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 18.1 ps, shift 21.2 ps
   boundary_hold: PASS worst hold at ss over nine boundaries: func 56.1 ps, shift 71.2 ps
   budgets_vs_flat: PASS setup ss worst flat 488.1 ps, at budget 283.0 ps; hold ff worst flat 18.1 ps, at budget 10.0 ps; hold ss worst flat 56.1 ps, at budget 18.5 ps
   clock_flat: PASS worst over ss, tt, ff: latency 418.7 ps (limit 595), block skew 81.2 ps (limit 100), tile pin spread 1.6 ps (limit 20), tile skew 17.0 ps (limit 60), tile insertion 218.0 ps (limit 250)
   twins_and_shares: PASS twins 225 of 225 on the same track, pins 457 of 457 at their place; SLVT tile 4.7%, top 4.2% (limit 32%); utilization tile 62.8%, top 52.7%; keep-out cells 0, nets 0

The hierarchy's shift sessions now hold ``scan_en`` as the sign-off's shift
mode does, so the views-against-flat table has no row from the path from
``scan_en`` to the scan enables that release 1.1's table held (-5.3 to -10.4
ps). Every row is within 10 ps. The flat whole-design worst lies inside a
tile: 22.4 ps setup at SS in ``u_stripe6`` and 6.0 ps hold at FF in
``u_stripe5``.

What this run did not do
------------------------

* The DRC deck ran on the default draw of windows at both levels; further
  draws are in ``runs/drc-windows.rst``.
* The sign-off's LVS traced metal and vias to the cells' pins; ASAP7 has no
  LVS deck and no device was extracted. The memories have no layout and were
  taken as black boxes.
* The commits after 821fd19 change documents, run records and the CI
  placement check (``flow/common/checks.tcl``, run only by ``make ci``).
