First whole sign-off of release 1.2
===================================

``make signoff`` ran on a fresh clone of commit e63a417, with ``build/``
linked to an empty folder under ``/var/cache`` and the locked limits beside
the checkout, at the default thread counts. It rebuilt both levels with their
spare groups and the top's restitched chains from RTL to GDS and ended ``10
passed, 0 open, 3 failed`` after 33 min 25 s (21:23 to 21:56 on 2026-12-21).
The layouts are those of the closure runs in ``runs/spare-cells.rst``: the
tile's ``6_final.def`` has SHA-256 54e25f41…, the top's a9134000….

=====================  ======  ==================================================
Step                   Time    Result
=====================  ======  ==================================================
Tile sign-off          250 s   FAIL, 27 passed, only ``record`` failed
Top sign-off           959 s   FAIL, 28 passed, ``levels`` and ``record`` failed
Tile clock report      36 s    FAIL, 16 register clock pins without an arrival
Top clock report       0 s     pass
Memory path timing     40 s    pass at SS and FF
Tile floorplan check   3 s     pass, with the spare targets
Top floorplan check    3 s     pass, with the spare targets
Feed points            2 s     pass
Tile scan shift        1 s     pass, 16 idle spare flops listed
Top scan shift         6 s     pass, 22 idle spare flops listed
Four-state reset       0 s     pass
Mutant proofs          265 s   pass
Hierarchy checks       257 s   pass, all five
=====================  ======  ==================================================

The failures were expected or mended at once:

* ``record`` compares the main figures with ``runs/signoff.csv``, which
  still held release 1.1's. The tile's setup slack at SS moved from 28.2 to
  6.1 ps and its wire length from 89,415 to 85,630 um; the top's cell area
  from 2,459.5 to 2,519.9 um2 and its wire length from 155,580 to 163,110 um.
  Both levels were then run with ``--record`` in the same clone, which gave
  ``SIGNOFF PASS`` at both, and the file was committed.
* ``levels`` failed because the tile's own report said FAIL.
* The tile's clock report stopped on the spare flops, whose clock pins are
  tied low. It now names and leaves out registers with a tied clock pin
  (commit ea0abb7).

Every other figure is that of ``make-signoff-7``, which ran on the same
layouts after these commits.
