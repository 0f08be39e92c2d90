Plain channels and hold cells of both tops
==========================================

Release 2.2's layouts put the acknowledge queue's store into the one-row
top's channels (7,608 cells) and raised the hold cells to 752 at the one-row
top and 1,936 at the folded top, against the grade target of at most 686
and release 2.1's 757 at the folded top. These trials changed the flow of
both tops, not the RTL. Each layout started from the same synthesized
netlist (18,174 cells) and floorplan as release 2.2, at eight threads, in a
build folder of its own beside the release build. Hold cells are counted by
``make hold-report`` (``scripts/hold_buffers.tcl``) on the routed DEF,
except where a row says that the stage logs' insertions were added up.

Channels
--------

The one-row top's macro stage now cuts the cell rows in the seven channels
and sets a placement blockage over each, as the folded top's does (commit
49ac384). The store then went to the north strip (1,735 of its 2,208 flops)
and the west column (442). The first placement stopped at the spare cells::

   Error: detail_place.tcl, 64 spares: 35 bins of cells are out of reach of every candidate, at (223.0 27.0) (295.0 27.0) ...

The south strip held only repair buffers in its top row of bins, under the
tiles, and a spare group may only be centred on a bin that holds cells and
keeps clear of the tile row. Candidates may now stand within two bins of a
cell at both tops (``spare_candidate_spread``, 0 in the tile). The next
placement put 24 groups with every cell within 38.8 um of a whole group, and
``make fabric-channel-cells`` passed on the placed and on every routed
layout below.

Hold cells
----------

The first routed one-row layout with plain channels needed 1,005 hold cells
(the stage logs' insertions added up) and failed the top clock report with
103.7 ps of block skew at SS, because the memory clock gates, tapped three
levels above their nearest leaf, came far ahead of the store in the north
strip. Tapping them by arrival, 60 ps ahead of the nearest leaf at SS, as
the folded top did, gave 48.7 ps. The hold cells were then read off the
layouts by the paths they repair:

* The clock tree and global-route stages repaired hold on estimated clock
  wires, on which the registers behind ``s_axis`` were clocked 25 to 30 ps
  later than on the extracted routes. A repair to +6 ps there left
  ``u_inbuf.in_data[5]`` at +35.1 ps at FF in the routed layout, with two
  delay cells. Those stages now repair only ends that miss by more than
  15 ps.
* The ECO repaired every end to 12 ps: 413 ends of the one-row layout, most
  of them output ports and scan inputs at 6 to 12 ps. The margin was there
  because the port budgets count from the register nearest the mean clock
  arrival, which the flow's two-corner session picks for both corners
  together and the sign-off for each corner alone. On the one-row layout
  the flow's reference was clocked at 218.2 ps at FF (early edge) and the
  sign-off's at 206.2 ps, so the sign-off sees every input 12.0 ps earlier
  and every output 12.0 ps later than the flow. The ECO margin is now 5 ps,
  and a second pass repairs the paths from ``s_axis``, ``m_axis_tready``
  and ``scan_in`` with their minimum budgets 15 ps earlier.
* The folded top's repair gave the registers behind ``s_axis`` and after
  tile 7 extra hold uncertainty, which also padded their scan inputs (128
  and 127 ends). The scan inputs are now left out of that pass.
* The folded top's output buffer memories were clocked about 20 ps after
  the capture registers that write them at FF: the 60 ps lead is taken at
  the tap, and the clock gate's own delay takes most of it back. Their write
  data took 408 hold cells (99 at the memory pins and 309 before the
  inverters that drive them). The folded top now taps its memory gates
  100 ps ahead, three levels up, which leaves 6 and 201.

One-row top:

=====  ================================================  ======  ========  ======  ===============
Run    Change from the run above                         Hold    Setup SS  Block   Sign-off slack
                                                         cells   (flow)    skew    at FF
=====  ================================================  ======  ========  ======  ===============
T1     release 2.2's flow, plain channels                1,005   +20.8     103.7   not run
T2     memory gates tapped 60 ps ahead by arrival        1,147   +38.4     48.7    not run
T3     hold before routing only below -15 ps             805     +27.8     ..      not run
T4     ECO margin 4 ps, s_axis registers +12 ps          522     +27.8     ..      hold -0.1 ps
T5     ECO margin 5 ps, s_axis registers +15 ps          489     +33.5     49.5    hold -0.6 ps
T6     input budgets 15 ps earlier instead               488     +32.7     48.9    +49.6 / +3.4 ps
=====  ================================================  ======  ========  ======  ===============

Folded top:

=====  ================================================  ======  ========  ======  ===============
Run    Change from the run above                         Hold    Setup SS  Block   Sign-off slack
                                                         cells   (flow)    skew    at FF
=====  ================================================  ======  ========  ======  ===============
F1     common procedures, spares; s_axis +12 ps with     1,506   ..        ..      not run
       scan_en held at 0 in that pass
F2     that pass without scan_en held                    1,519   +84.0     50.4    not run
F3     hold before routing only below -15 ps             1,299   +5.2      ..      not run
F4     ECO margin 4 ps, scan inputs out of the pass      796     +6.1      51.3    +13.5 / +3.1 ps
F5     memory gates 80 ps ahead                          796     +6.1      51.3    not run
F6     memory gates 100 ps ahead, ECO margin 5 ps,       626     +38.9     96.2    hold -11.8 ps
       s_axis registers +15 ps
F7     input budgets 15 ps earlier instead               617     +14.3     95.1    +38.8 / +1.5 ps
=====  ================================================  ======  ========  ======  ===============

Setup is the routed layout's own at SS, block skew the top clock report's at
SS in ps, and the sign-off columns give setup at SS and hold at FF from
``signoff run --only slack,clocks,electrical`` (all three passed for T6 and
F7). Two dots mean that the figure was not read. T2 also built the tree with
``-max_skew 0``, which gave the same tree as 30 ps, and was set back. F1's
pass held ``scan_en`` at 0 in the functional mode and then released it, which
undid that mode's own case analysis: its clock tree stage reported -1,613.7
ps of setup on shift paths, and the run was not used. F5 chose the same taps
as F4 and gave the same layout. T4 missed hold at ``s_axis_tdata[10]`` (two
ends), T5 at ``scan_in[4]`` and F6 at ``m_axis_tready`` and ``scan_in[7]``:
inputs outside the registers that the pass covered, or covered by too little.

T6 and F7 are the flow of commit 00aeeff. Their classes of hold cells:

=====================  =========  =========
Class                  One-row    Folded
=====================  =========  =========
Scan inputs            23         29
Data inputs            298        381
Memory inputs          33         6
Output ports           0          0
Other                  134        201
Total                  488        617
=====================  =========  =========

Not run
-------

The trials ran no whole sign-off; the release run did (``runs/release-2.3.rst``).
No trial changed the queue's area, and no clock gate was put on its entries.
