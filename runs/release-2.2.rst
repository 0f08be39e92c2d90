Release 2.2
===========

Release 2.2 is commit d0e873d. It deepens the top's acknowledge queue to 48
entries and lets a row close an open packet in its own cycle, so that rows
and one-beat packets move one beat per cycle at any spacing with
``m_axis_tready`` at 1 (``runs/ack-queue-2.2.rst``). The tile is release
2.0's. Both tops were laid out again at their outlines and pins
(``runs/closure-2.2.rst``). Later commits change documents, run records and
pictures only.

One ``make signoff`` ran on a clean clone of d0e873d with ``build/`` linked
to an empty folder under /var/cache (run ``make-signoff-11``). It built the
tile, its views and both tops from RTL to GDS, signed off all three levels
and ran every project check of both tops, and ended ``22 passed, 0 open, 0
failed`` in 3,577 s. ``make handoff`` in that clone then ended with exit 0 (458
s). ``signoff run --release`` on the same build gave ``SIGNOFF PASS`` for the
tile (27 checks), the one-row top (29) and the folded top (29). Excerpts are
in ``runs/release-2.2/``. ``signoff lock`` passed in the working tree; in the
clone the lock check had no locked folder beside it and was not applicable.

The clone's layouts are byte for byte those of the working build that the
records of commit 6146bc6 were taken from (SHA-256 of the DEFs: tile
0d94ab57, one-row top 66b75f3d, folded top 824ecb99). The tile's DEF,
netlist and Liberty views are release 2.0's and 2.1's.

=========================================  ===============  ===============
Figure                                     One-row top      Folded top
=========================================  ===============  ===============
Setup at SS, ``func``                      +56.2 ps         +77.9 ps
Hold at FF, ``func``                       +11.4 ps         +4.9 ps
Power on the sign-off workload             124.63 mW        124.14 mW
Static IR drop, worst rail                 1.927%           1.879%
Cells synthesized, placed                  18,174, 26,075   18,174, 24,893
Block skew (flat), tile pin spread         80.0, 9.5 ps     66.1, 18.3 ps
Boundary hold at FF (flat)                 +17.8 ps         +38.1 ps
Budgets: setup, hold at FF                 67.8, 9.4 ps     27.7, 24.6 ps
DRC windows drawn, violations              160 of 800, 0    162 of 810, 0
=========================================  ===============  ===============

Both rate cases passed in the sign-off's coverage and mutant runs of both
tops. The mutant checks caught 100% of all mutants and 85% of the control
mutants with survivors 97, 98 and 102, which ``make check-mutant-proofs``
proved again. ``make check-ackq-proof`` passed.

``.ci/run`` on a clean clone of commit d23466f with an empty home ended ``13
passed, 0 open, 0 failed`` in 583 s (run ``ci-8``).

Not run: further DRC draws of either top, and the top's spare trials, which
apply to release 2.0's top.
