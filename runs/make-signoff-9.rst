Whole sign-off on a replaced machine
====================================

The machine was replaced after release 2.0, and its ``/var/cache`` held no
build. ``make signoff`` ran in the working checkout of commit b427cf3, with
``build/`` linked to an empty folder under ``/var/cache`` and the locked
limits beside the checkout, at the default thread counts (8 for layout, 4
for synthesis). The checkout was clean when the run started; during the run
the DRC window scripts were edited, which ``make signoff`` does not read. It
rebuilt both levels from RTL to GDS, wrote the tile's views, ran the
sign-off of both levels and the project's own checks, and ended ``13
passed, 0 open, 0 failed`` after 64 min (14:14 to 15:18 on 2026-12-22).
From 14:27 on, DRC draws ran beside it (``drc-windows``), so its times say
little.

Both levels came out byte for byte as in ``make-signoff-8`` and the release:
the tile's ``6_final.def`` has SHA-256 0d94ab57…, the top's 97e6d9dd…. The
DRC draws of release 2.0 were taken on these files.

=====================  ======  =================================================
Step                   Time    Result
=====================  ======  =================================================
Tile sign-off          327 s   SIGNOFF PASS, 28 checks passed, lock included
Top sign-off           1618 s  SIGNOFF PASS, 30 checks passed, lock included
Tile clock report      83 s    pass
Top clock report       0 s     pass (written with the top's final layout)
Memory path timing     68 s    pass at SS and FF
Tile floorplan check   5 s     pass
Top floorplan check    8 s     pass
Feed points            2 s     pass
Tile scan shift        2 s     pass, 8 chains
Top scan shift         10 s    pass, 8 chains
Four-state reset       1 s     pass
Mutant proofs          513 s   pass, 91 and 102 proved, both controls failing
Hierarchy checks       619 s   pass, all five
=====================  ======  =================================================

Every figure that the sign-off reports for both levels equals
``make-signoff-8``'s: tile +50.3 ps of setup at SS, +5.0 ps of hold at FF,
8.40 mW, 0.475% of drop; top +79.0 ps, +3.0 ps, 119.06 mW, 1.965% of drop
on VSS. The hierarchy checks printed the same lines as in
``make-signoff-8``::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func ff setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 14.0 ps, shift 13.3 ps
   budgets_vs_flat: PASS setup ss worst flat 394.3 ps, at budget 96.9 ps; hold ff worst flat 14.0 ps, at budget 6.7 ps; hold ss worst flat 52.2 ps, at budget 8.3 ps
   clock_flat: PASS worst over ss, tt, ff: latency 412.2 ps (limit 595), block skew 68.6 ps (limit 100), tile pin spread 7.7 ps (limit 20), tile skew 16.1 ps (limit 60), tile insertion 221.8 ps (limit 250)
