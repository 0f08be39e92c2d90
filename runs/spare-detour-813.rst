Spare detour timing at 813 ps
=============================

``make spare-detour-timing`` times every spare kind of a group, five
two-stage shapes and eight inputs added to one shared net, each between two
flops with 0 to 50 um of M3 and M4 wire on each side, late at SS and early
at FF, against the same path without spares. It ran at commit 856e1d3, whose
scripts in ``scripts/spares/`` are those of commit de4d08c that added the
shapes, in 46 s. ``runs/spare-detour-813/detour_table.txt`` is its table,
written by ``scripts/spares/detour_table.py``. An earlier run of the same
scripts on this machine gave the same table byte for byte.

A few rows, late at SS with LVT spares (ps):

=========================  =======  =======  =======
Shape                      2 x 10   2 x 20   2 x 40
=========================  =======  =======  =======
NAND2x1, through input A   38.6     62.1     111.3
NAND2x1, slower input      41.2     66.9     120.2
NOR2x1                     48.6     77.0     135.4
INVx1 > NOR2x1             50.6     73.0     119.5
XOR2x2 > OAI21x1           74.9     94.6     138.3
=========================  =======  =======  =======

From 5 um on, the NAND2's input B is its slower input, so a reach taken
from the input A row holds only for a spare driven through input A. Eight
inputs added on a shared net with 3 um of branch cost 49.2 ps at 10 um. The
reach of each change case at 813 ps is in ``spare-reach-813``, and each
case's own paths were timed on its routed trial in ``spare-trials``.
