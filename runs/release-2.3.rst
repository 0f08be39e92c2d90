Release 2.3
===========

Release 2.3 is commit fe89de2. It lays out both tops again from release
2.2's RTL and netlist with the flow of commit 277c8f1: the one-row top's
channels between tiles are plain, and hold is repaired on the extracted
routes (``runs/closure-2.3.rst``). The tile is release 2.0's. Commits after
277c8f1 change documents, run records, pictures and ``runs/signoff.csv``
only.

One ``make signoff`` ran on a clean clone of 277c8f1 with ``build/`` linked
to an empty folder under /var/cache (run ``make-signoff-12``). It built the
tile, its views and both tops from RTL to GDS, signed off all three levels
and ran every project check of both tops, and ended ``23 passed, 0 open, 2
failed`` in 3,396 s. The two failures were both tops' sign-offs, each on its
record check alone: their cell area, and the folded top's setup slack, lay
more than 2% from the figures of release 2.2 in ``runs/signoff.csv``. Every
other check of both sign-offs passed, and so did every project check: the
one-row top's channel check and all three hold reports among them. ``make
handoff`` in that clone then ended with exit 0 (469 s). Excerpts are in
``runs/release-2.3/``.

``signoff run --record`` on the same build then wrote both tops' figures
into ``runs/signoff.csv`` (commit fe89de2); both runs ended ``SIGNOFF PASS``
with 28 checks passed, the record check not compared. With the clone at
fe89de2 and the same build, ``signoff run --release`` gave ``SIGNOFF PASS``
for the tile (27 checks), the one-row top (29) and the folded top (29).
``signoff lock`` passed in the working tree; in the clone the lock check
had no locked folder beside it and was not applicable.

The clone's layouts are byte for byte those of the last trials of
``runs/closure-2.3.rst`` (SHA-256 of the DEFs: one-row top 29dfc59f, folded
top 8302f399), and the tile's is release 2.0's (0d94ab57).

=========================================  ===============  ===============
Figure                                     One-row top      Folded top
=========================================  ===============  ===============
Setup at SS, ``func``                      +49.6 ps         +38.8 ps
Hold at FF, ``func``                       +3.4 ps          +1.5 ps
Power on the sign-off workload             123.75 mW        123.74 mW
Static IR drop, worst rail                 1.955%           1.876%
Hold cells (``make hold-report``)          488              617
Cells in the channels                      0                0
Cells synthesized, placed                  18,174, 24,589   18,174, 23,552
Block skew (flat), tile pin spread         43.4, 7.3 ps     95.1, 18.7 ps
Boundary hold at FF (flat, ``func``)       +11.2 ps         +29.3 ps
Budgets: setup, hold                       93.5, 5.4 ps     32.4, 16.3 ps
Starting utilization                       53.7%            53.6%
DRC windows drawn, violations              800 of 800, 0    440 of 810, 0
=========================================  ===============  ===============

Both rate cases passed in the sign-off's coverage and mutant runs of both
tops (5,420 and 16,837 cycles). ``make check-mutant-proofs`` and ``make
check-ackq-proof`` passed.

``.ci/run`` on a clean clone of commit fe89de2 with an empty home ended ``13
passed, 0 open, 0 failed`` in 809 s (run ``ci-9``), the placed one-row top's
channel check included.

The sign-off's own DRC draw and further seeds drew all 800 of the one-row
top's windows in 42 draws and 440 of the folded top's 810 in 7, all without
a violation (``runs/drc-windows.rst``); the one-row top's last 36 draws ran
after commit 1d2f00e, at the release's sign-off configuration.

Not run: the top's spare trials, which apply to release 2.0's top (commit
a3d213f).
