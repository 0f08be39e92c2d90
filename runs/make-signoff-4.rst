Whole sign-off of the release 1.1 candidate
===========================================

One ``make signoff`` from a clean clone of commit 7f73363, with ``build/``
linked to an empty folder under ``/var/cache`` and the locked limits beside
the checkout, took 51 min 55 s. It rebuilt both levels from RTL to GDS and
ended::

   failed steps: hierarchy
   11 passed, 0 open, 1 failed

The tile gave ``SIGNOFF PASS`` (28 checks, lock included) and the top
``SIGNOFF PASS`` (30 checks). Of the project's own checks only the
hierarchy step failed, on its budget check::

   budgets_vs_flat: FAIL setup ss worst flat 499.4 ps, at budget 316.7 ps; hold ff worst flat 22.0 ps, at budget -8.7 ps; hold ss worst flat 61.7 ps, at budget 0.8 ps

Every other check of the step passed: views against flat timing in 12 of 12
cases within 0.05 ps, flat hold across the nine boundaries at FF (func
22.0 ps, shift 20.1 ps) and at SS (61.7 ps, 71.2 ps), the flat clock figures
and the twins, shares and keep-out.

Diagnosis
---------

``scripts/hier/budgets_vs_flat.py`` still held the tile's hold budgets of
release 1.0 (-35 ps in, 0 ps out), so it charged tile 7's outputs with 8 ps
where the tile now gives 33 ps, and found the boundary to the top's output
registers 8.7 ps short at those budgets. With the split budgets each tile
side also read as short of its own share: flat timing gave 31 ps at the east
pins against the 33 ps share, which the tile's own sign-off met with
15.6 ps to spare. The tile's check counts from its reference register with
the early derate on its own clock, while flat timing counts from the
midpoint mean of the registers and charges the derate of the top's branches
to the launching side.

Fix
---

The check now carries the split budgets (-21 ps in, -25 ps out) and judges
the two sides of a boundary for hold by their sum and the flat slack, not
each side alone (commit bdd1d80). On the same layouts it passes with 16.3 ps
left at FF when every tile sits at its budgets, and with a +30 ps output
minimum in a copy it fails::

   budgets_vs_flat: FAIL setup ss worst flat 499.4 ps, at budget 316.7 ps; hold ff worst flat 22.0 ps, at budget -38.7 ps; hold ss worst flat 61.7 ps, at budget -29.2 ps

``make-signoff-5`` repeats the whole sign-off from a clean clone of bdd1d80.

Noted
-----

The hierarchy's shift sessions leave ``scan_en`` free, because the open
timer stops the clock at a clock gate whose test enable is held at 1. They
therefore time ``scan_en`` into the scan flops' ``SE`` pins, and read hold at
-8.5 ps at FF there, in the views and flat alike. Release 1.0 had padded that
net at the top, while release 1.1 repairs the two sign-off modes, in both of
which ``scan_en`` is constant. The sign-off's shift mode meets hold
(+4.6 ps at FF). ``scan_en`` is a static control that must settle before the
first shift or capture edge (``doc/integration.rst``, section Scan).
