Spare cells at both levels
==========================

Release 1.2 adds groups of spare cells to both levels so that a late logic
change can be made in metal alone. Each group holds 15 spares (three NAND2,
two NOR2, two inverters, an AOI21, an OAI21, two XOR2, a buffer and a plain
flop in LVT, a NAND2 and an inverter in SLVT) and one tie-low cell on all of
their inputs. The specification's section Spare cells derives the mix, the
reach and the count. This record follows the attempts at placing them and
the top's scan restitch, and compares the layouts with release 1.1
(``make-signoff-5``). Every layout figure below is from ``make-signoff-6``
unless an attempt is named. Hold cells are counted in the routed DEF by
``make hold-report``, power by group from the sign-off's instance table by
``scripts/power_groups.py``.

Placing the tile's groups
-------------------------

The tile's 16 groups stand two in each lane band, at a quarter and three
quarters of the core's width and mid-band. The flow's greedy cover, which
adds a group wherever a cell would be out of reach, added none. The attempts
differ in when the groups go in.

a. After global placement, before legalization. The legalizer moved the
   cells around each group, and the tree builder clustered the moved sinks
   otherwise. The mean register arrival moved 5 ps later against the
   registers that launch the east outputs, which put 146 of the 216 outputs
   under the 6 ps hold margin before repair (129 in release 1.1's tree, 81 in
   b's), and
   192 outputs took a hold cell (20 in release 1.1). Hold cells: 716.
b. After legalization, in free sites only (adopted). Each member takes the
   free site nearest its group's centre, so no other cell moves and the tree
   is built on release 1.1's placement; the tree came out with the same
   latency (217.6 to 228.8 ps against 218.6 to 228.8 ps). Hold cells: 554.
c. Before the timing-driven global placement, held fixed, so that the placer
   spreads the logic around them. The greedy cover then added a seventeenth
   group at the die's edge, and the new placement gave a new tree. Hold
   cells: 743.

A fourth trial gave each spare its own tie cell, to take the 28-pin tie nets
out of the densest rows. It ended at 550 hold cells, 4 fewer than b and within
the draw-to-draw spread of the tree, while adding 224 tie cells, so it was not
kept.

=======  ==========  ============  ============  ==========  ==========
Attempt  Hold cells  Output ports  Flow setup    Flow hold   Groups
                                   at SS         at FF
=======  ==========  ============  ============  ==========  ==========
1.1      524         20            +21.4 ps      +3.5 ps     0
a        716         192           +20.9 ps      +3.4 ps     16
b        554         20            +4.6 ps       +3.2 ps     16
c        743         not counted   +27.6 ps      +3.3 ps     17
=======  ==========  ============  ============  ==========  ==========

In b the groups' sites lie at a local density of 63% to 70% against a mean
of 58%, since the lane logic is densest at mid-band. Hold cells within 5 um of
a group rose from 8 to 16 and within 12 um from 335 to 371, so part of the
rise comes from buffers that the groups push away from their ends, and the
rest from the tree, whose buffers are legalized around the groups. Of the 340
ends with a hold cell, 115 are new against release 1.1 and 72 are gone, most
of them the R5 data inputs (``data_r5``). The tile's 554 hold cells are 5.7%
over release 1.1's 524, against the 5% allowed, and stay listed in
``signoff/pending``.

The flow's setup slack at SS in b is +4.6 ps on the path from ``rst_n`` to
``enable_r1``, which three hold cells serve; the sign-off reads +6.1 ps
there. The register paths are better than in release 1.1: the worst, into
``alu_overflow_r3``, has 32.2 ps against 21.8 ps (``make
spare-endpoint-slack``, router's parasitics).

The top's groups
----------------

The top's groups are seeded beside the feeder and parser, the skip
controller, the control chain and the drain, and the greedy cover adds the
rest in 2 um bins until every cell is within 40 um of a whole group; a
last pass drops added groups that others cover. The first cover in 4 um bins
without that pass took 28 groups; the final one takes 22 (330 spares, 2.1% of
the top's other cells), nine of them along the north strip. The floorplan
check reads 38.3 um at worst. It first failed the reach on seven tie cells of
unused tile inputs in the channels, 54 um or more from any place a group may
take; tie cells are now left out of the reach in the flow and the check
alike, since they hold constants.

The top's scan chains
---------------------

The top's chains were stitched by location before the tree, west of the tile
row into tile 0 and east of it out of tile 7. They are now stitched again
after the tree along the clock nets, as the tile's are, with the same step
(``scan_restitch_segments``): 2,030 flops on 85 clock nets west and 1,541 on
63 east, eight segments a side, the reset synchronizer first in its segment.
The Q-to-SI hold of the top's own shift paths at the tree stage, before
repair::

   4_cts_tree: scan inputs 3571, worst hold -65.7 ps, median 17.3 ps, 56 under 0, 73 under 6 ps
   4_cts_restitched: scan inputs 3571, worst hold -13.6 ps, median 18.4 ps, 12 under 0, 14 under 6 ps
   4_cts: scan inputs 3571, worst hold 6.5 ps, median 18.4 ps, 0 under 0, 0 under 6 ps

The first restitched layout failed the sign-off's equivalence and RTL checks
on seven stream outputs and two drain registers. The walk back from a scan
output had passed through a buffer that repair had shared between the last
flop's functional loads and the scan path, and moved it with those loads to
the new last flop. The walk now stops where a buffer's input net has other
loads (``scan_tail_pin``), and both checks pass; the tile's layout was the
same byte for byte after the fix.

The scan trace first failed both levels on the spare flops, which have no
scan input. A flop without scan is now a fault unless it is idle, its clock
from a tie cell and its outputs open; the 16 and 22 idle flops are listed by
name, and the trace failed on a tile netlist with a spare flop on ``clk`` and
on one whose spare flop drives a net.

Results
-------

=================================  ===================  ===================
Figure                             Release 1.1          Release 1.2
=================================  ===================  ===================
Tile cells: logic, clock, hold     13,544, 201, 524     13,531, 202, 554
Tile spares and their tie cells    none                 240 and 16
Tile taps                          1,041                1,041
Tile hold cells: D, SI, outputs,   463, 35, 20, 6       483, 39, 20, 12
other
Tile power: flops, combinational,  3.656, 2.565, 0.928  3.647, 2.567, 0.913
clock buffers, in mW
Tile power: hold cells, spares     0.108, none          0.114, 0.003
Tile power, total                  7.760 mW             7.719 mW
Tile IR drop, VDD and VSS          0.4665%, 0.4260%     0.4714%, 0.4344%
Tile setup at SS, hold at FF, SS   +28.2, +3.5, +16.8   +6.1, +5.3, +12.0
Tile utilization                   62.2%                62.8%
Top cells: logic, clock, hold      14,796, 169, 926     14,993, 201, 549
Top spares and their tie cells     none                 330 and 22
Top hold cells: D, SI, memory      376, 291, 67, 192    426, 41, 37, 45
inputs, other
Top power: memories, total         21.38, 110.62 mW     21.37, 110.60 mW
Top IR drop, VDD and VSS           1.6695%, 1.823%      1.6778%, 1.8116%
Top setup at SS, hold at FF, SS    +110.6, +4.6, +21.9  +123.8, +11.0, +29.1
Top utilization                    52.6%                52.7%
=================================  ===================  ===================

Both levels' power fell. The tile's drop rose by 1.05% of release 1.1's
figure on VDD and 1.97% on VSS, over the 1% allowed. The worst point is the
same clock buffer at the west edge (``clkbuf_leaf_39_clk``, 1.62, 66.7 um),
and the cells within 3 um of it draw 99.6 uW against 91.6 uW in release 1.1
while the tile as a whole draws less: the tree's leaves and hold cells near
the west edge are legalized otherwise around the groups. The miss stays listed
in ``signoff/pending``. The top's drop rose by 0.5% of release 1.1's figure on
VDD and fell on VSS.

What was not run
----------------

* Attempt c's output hold cells were not counted, and the fourth trial was
  taken to the routed layout only, without a sign-off run.
* No layout was tried after b to take back the tile's last hold cells or its
  drop, because the draws of the DRC deck over every window had started on
  b's layouts (``runs/drc-windows.rst``).
