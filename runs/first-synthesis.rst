First synthesis and the number of contexts
==========================================

The tile was synthesized at SS with the LVT and SLVT libraries, the SDC at 904 ps and
registers kept by name (``make stripe-synth``), once with ``CONTEXTS`` at 4 and once at 6.
The RTL was also synthesized at 2, 4 and 6 contexts with a scratch script before the flow
existed, without the register-keeping setting. Cell counts exclude nothing.

========  ==================  ====================  ===============
CONTEXTS  Cells (scratch)     Cells (flow, kept)    Area (um2)
========  ==================  ====================  ===============
2         10,315              not run               1,642 (scratch)
4         11,264              12,054                1,913
6         11,925              12,470                2,084
========  ==================  ====================  ===============

Every value lies far below the plan's estimate of 23,500 cells per tile, because the
plan counted about 2,800 um2 of cells where the synthesized tile needs 1,900 to 2,100.
The contexts are the only accepted lever on size, and 6 comes nearest to 23,500, so
``CONTEXTS`` is 6. No logic was added to reach a size.

Outline
-------

The tile outline follows from the cells at ``CONTEXTS`` = 6 (``build/spf_stripe/2_floorplan_outline.rpt``):

======================================  ===================
Cell area after synthesis               2,084.1 um2
Scan flops, added area                  267.8 um2
Core at 58% utilization                 36.13 x 112.32 um
Die with the row margin                 38.29 x 114.48 um
Rows                                    416, 52 per lane
======================================  ===================

This replaces the plan's first cut of about 40 x 120 um. The die of the top is derived
from it in the top-level floorplan (8w + 7c plus the columns, h plus the strips).

Placement
---------

``make stripe-place`` at commit 7540745 placed 13,835 cells (7.5% SLVT) at 60.9%
utilization with setup WNS +17.9 ps at SS and TNS 0, on ideal clocks. The worst paths
are the ALU stage from R2 to R3 (``u_pe3.a_r2`` to ``alu_result_r3``) and the multiplier's
carry-propagate add from R3 to R4, so no stage needs restaging. Hold is -36.9 ps on the
west inputs and ``scan_in`` before the clock tree, from the -35 ps input minimum, and is
repaired after the tree.
