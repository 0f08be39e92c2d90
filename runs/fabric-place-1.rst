Top-level floorplan and first placement
=======================================

``make fabric-place`` at commit 483b48e synthesized the top with the tiles and
memories as library cells (11,100 cells, 3,571 registers, about 1,732 um2 of
logic plus 260 um2 for the scan swap), then floorplanned, placed and legalized
it at 904 ps at SS on provisional views of the placed tile (no clock tree in
the tile, so the tile boundaries showed about 646 ps of slack).

The die follows from the tile's outline of 38.286 x 114.48 um: a tile pitch of
48.384 um (the width on a 0.432 um grid plus a 10.098 um channel), a row of
376.97 um, columns widened in proportion from 55 and 35 um to 70.848 and
44.658 um to reach 52% with tiles and memories counted as macros, a south strip
of 28.08 um and a north strip of 17.01 um: 492.48 x 159.57 um.

==========================  ==========  ==========  ===============
Stage                       Setup WNS   Setup TNS   Hold WNS at FF
==========================  ==========  ==========  ===============
Global placement            -27.1 ps    -41.8 ps    -17.9 ps
Detailed placement          -3.3 ps     -4.9 ps     -17.8 ps
==========================  ==========  ==========  ===============

The worst paths ran from ``scan_en`` to the tiles' ``scan_en`` pins under a
450 ps input delay, which the constraints then replaced by a 100 ps budget for
a static test control. A trial global route ended without overflow. Hold was
repaired after the clock tree (``fabric-clock-tree``).
