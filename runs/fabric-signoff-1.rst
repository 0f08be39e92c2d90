First sign-off of the top level
===============================

``signoff run signoff/spf_fabric.toml -j 6`` ran on the final layout of
``fabric-route-and-grid`` (grid of its fourth row, bump arrangement B) with
the tile's hand-off views and GDS, after the tile's own whole run. It took
43 minutes, of which the DRC deck took all but the first minute.

::

   SIGNOFF FAIL spf_fabric (not signed off): 21 passed; failed: design, equiv, rtl, crossings, ir, drc, lvs, levels, record

Timing passed in both modes at every corner, with the tiles timed by their
Liberty views: setup slack +138.7 ps and hold slack +8.5 ps. Bench, coverage,
mutants, gate-level simulation, placement, routing, grid, power, clocks and
the SDC checks passed, with the goal of 1000 rows per kilocycle met.

Failures and what followed
--------------------------

``design``
   ``1 macros of the RTL are missing from "macros": spf_stripe``. The list is in
   the design description, which this flow does not write, so the item stands
   in ``signoff/pending``.

``equiv`` and ``rtl``
   ``8 of 2582 macro inputs differ``: ``u_stripe0/scan_in[0]`` to ``[7]``. The
   stitched chains lead through the top's west segments into tile 0, so its
   scan inputs no longer come from the ports. The tile reads them only while
   ``scan_en`` is 1, so ``[[inserted]]`` now holds them at 0 beside
   ``scan_en`` for the comparison. Both checks then passed (6 of 6 items).

``crossings``
   ``rst_n (asynchronous) to u_reset_sync.stage1 (clk)`` had no entry. A
   ``[[crossing]]`` of scheme ``reset`` in ``func`` now names it, and the check
   passed.

``lvs`` and ``drc``
   ``spf_stripe is not drawn as in its library``. The scratch merge that wrote
   this GDS had folded the ``NAME$1`` copies from the tile's GDS into the
   top's cells of the same name, which put the top's vias into the tile. The
   deck found 6,818 markers on M4 (``M4.AUX.3``, ``M4.S.1``, ``M4.S.2`` and
   ``M4.W.3``). Every place that the report names, such as (128.35, 140.45)
   and (85.53, 78.34), lies inside tile 0 or 1, where the top has no M4 of
   its own; the rest were not looked at one by one. Merged without the
   folding, the tile's cell matches its own GDS on every layer, and LVS
   passed (7 of 7 items).

``ir``
   2.77% on VDD and 3.20% on VSS, against 2.5%, at the west input buffer.
   See ``fabric-route-and-grid``. It stands in ``signoff/pending``.

``levels``
   The tile's run in ``build/signoff/spf_stripe`` said FAIL (its record item).
   It stands in ``signoff/pending`` until the tile's run passes.

``record``
   ``runs/signoff.csv`` had no row for the top. The next whole run is made
   with ``--record``.

=================  ========================  ========================
Item               First run                 After the fixes
=================  ========================  ========================
equiv, rtl         8 macro inputs differ     6 of 6 items
crossings          1 unlisted                3 of 3 items
lvs                tile cell differs         7 of 7 items
drc                6,818 markers on M4       see the second run
=================  ========================  ========================

The fixes were checked with ``--only equiv,rtl,crossings,lvs`` (5 minutes)
before the second whole run.

Second run
----------

The second whole run (``-j 6 --record``, 43 minutes) on the GDS merged
without the folding ended ``SIGNOFF OPEN``: 26 passed, open design, ir and
levels. The DRC deck passed on 160 of the die's 800 windows, with no rule
broken that stock blocks do not break. The tile's own sign-off had been
started again two minutes into this run and had emptied its folder, so the
tile was counted without power of its own (58.5 mW for the top, against
126.7 mW with the tiles) and levels found no run of the tile. The drop read
2.68% on VDD and 2.96% on VSS. The figures that it recorded in
``runs/signoff.csv`` are replaced by those of the last run.

A third run was stopped after 14 minutes, because ``signoff/pending`` still
held the design row when it started, while the design description had by then
listed the tile among the macros (``nothing fails under the pending row``).

Last run
--------

The last whole run (``-j 6 --record``, 37 minutes) came after the tile's own
run had passed on the same GDS::

   SIGNOFF OPEN spf_fabric (not signed off): 28 passed; open: ir

====================  ========================================================
Item                  Result
====================  ========================================================
Setup, func           +138.7 ps at SS, +220.6 ps at TT, +265.7 ps at FF
Hold, func            +26.9 ps at SS, +16.1 ps at TT, +8.5 ps at FF
Port skew, func       5.6 ps at SS (limit 45.2 ps), 283 port registers
Clock slew at TT      28.4 ps (limit 60 ps)
DRC                   pass on 160 of 800 windows
LVS                   pass, the tile traced to its pins
levels                pass
Drop                  2.77% on VDD and 3.20% on VSS (limit 2.5%), open
Power                 126.7 mW, each tile counting 8.52 mW of its own run
====================  ========================================================

The figures are in ``runs/signoff.csv``. The drop stands in
``signoff/pending`` with its figures. The DRC deck ran on a fifth of the
die's windows, so the other 640 were not checked in this run, and the
memories' timing and power rest on their typical views and are estimates.
