Top-level clock tree
====================

The top was taken from its placed database through the clock tree and repair
with ``make fabric-cts`` on 6 threads, on the tile's hand-off views
(``build/spf_stripe/views``, written from the routed tile of
``stripe-final-1``). With these views the placed top already met setup by
+118.0 ps at SS, where the provisional views of the placed tile had given
-3.3 ps, because the tile's timing model now carries its clock insertion delay.

Structure
---------

The top has three kinds of clock sink: 3,571 registers of its own (one behind
the drain's clock gate), the ten clock pins of the six memories (two on each
register file) and the eight tile clock pins. The tree builder would give the
memories and tiles a macro tree of their own, so ``flow/spf_fabric/clock.tcl``
takes them off ``clk`` first and builds three parts:

* the register tree, built by the tree builder in BUFx12 with the skew bounded
  at 30 ps,
* a buffer for each memory beside its clock pins, fed from the parent of the
  nearest ungated leaf, so that the memory sits on the register tree at leaf
  level (a memory clock pin loads a leaf as much as 40 register clock pins),
* a binary tree of seven BUFx12 in the north strip over the eight tile clock
  pins, each buffer midway over the pins that it serves and over a channel,
  clear of the control fences. The branches of a level have equal length.

The tile tree is then delayed at its root, one BUFx4 at a time, until the
registers and memories meet the tile pins plus the tile's mean insertion delay
(the midpoint of the ``min_clock_tree_path`` and ``max_clock_tree_path`` rise
tables of the tile's model, 212.0 ps at SS and 125.9 ps at FF) to within half
a buffer. The lag is the mean of SS and FF, taken halfway between the early
and the late arrival.

::

   [INFO CTS-0901]  Latency 415.2 - 427.3 ps, skew 12.1 ps, largest slew at a register 38.5 ps, wire 6315 um
   clock: slow: tile pins at 169.0 ps, tile insertion 212.0 ps, registers and memories at 430.6 ps, lag 49.6 ps
   clock: clk_tile_delay_04799 moves the lag from 43.0 to 22.8 ps
   clock: clk_tile_delay_14800 moves the lag from 22.8 to 3.5 ps
   clock: 2 delay buffers ahead of the tile tree, lag 3.5 ps

The constraints are then read again with ``::clock_tree_built`` set, so that
the port delays count from the mean clock arrival, and setup and hold are
repaired at SS and FF. Hold repair added 2,119 buffers, among them three to
five on each write input of the memories, whose hold time is 50 ps. None went
into a channel: every east pin of tiles 0 to 6 still drives its neighbour's
west twin alone (224 of 224 nets a tile, ``e_cfg_target[7]`` being unloaded).

Results
-------

Slacks in ps from the flow's estimate, with ``scan_en`` free (the functional
mode reads the same):

============================  ========  ========  ========  =======  ======  ==========
Stage                         SS setup  SS hold   FF setup  FF hold  Cells   Area (um2)
============================  ========  ========  ========  =======  ======  ==========
Placement (ideal clock)       +118.0    n/a       n/a       -17.8    14,245  2,281.3
Trees built, before repair    +62.7     -45.9     +220.5    -35.7    n/a     n/a
After repair                  +93.1     +22.1     +248.2    +6.7     16,204  2,491.8
============================  ========  ========  ========  =======  ======  ==========

TNS is 0 after repair at both corners. The placement's hold figure is the worse of
the two corners. Areas leave out the tiles and memories
(37,404.7 um2).

Measurement
-----------

``scripts/top_clock_report.tcl`` reads the layout at SS, TT and FF, takes each
clock arrival halfway between early and late, and holds the tile pins to 20 ps
of spread, the mean of the top's registers and memories to within 20 ps of the
tile pins plus the tile's mean insertion, the block skew (top sinks and the
tile's own flops by its model) to 100 ps, and the root-to-tile-flop latency to
595 ps. On the extracted final layout (``make fabric-clock-report``, see
``fabric-route-and-grid``) it passes:

======  ===========  ======  =========  ======  ========  ==========
Corner  Tile pins    Spread  Insertion  Target  Top mean  Block skew
======  ===========  ======  =========  ======  ========  ==========
SS      205.9-207.5  1.6     210.5      417.2   400.2     40.1
TT      149.8-151.2  1.4     156.2      306.7   298.5     27.1
FF      118.0-119.2  1.3     125.0      243.6   240.3     21.6
======  ===========  ======  =========  ======  ========  ==========

Every memory clock pin lies within 13.3 ps of the target at SS and within
8.1 ps at FF. Root to the latest tile flop is at most 417 ps at SS.

The SS margin is 3 ps: the top's sinks are 17.0 ps early there, against a lag
of -0.4 ps at SS in the router's estimate when the delay was chosen. On the
tree stage's DEF with the open tool's placement estimate the same script reads
+26.3 ps and fails, so estimated clock wires are not judged and the make target
runs on the extracted layout only.

The script failed as it should on two bad inputs (exit 1): the placed DEF,
which has no tree (tile pins 6,514 ps apart at SS and 12 items failed), and
the tree stage's DEF read with the provisional tile models of the placed tile,
whose insertion delay is wrong (the top's sinks -252.4 ps from the target at
TT, block skew 278.3 ps).
