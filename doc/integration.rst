=========================
Stanchion-SPF integration
=========================

Stanchion-SPF is handed over as a hardened top level (``spf_fabric``,
492.48 x 159.57 um) that holds eight instances of one hardened stripe tile
(``spf_stripe``, 38.286 x 114.48 um) and six SRAMs, hardened in ASAP7 at
1,228.8 MHz (813 ps). You receive both levels with their layouts, abstracts,
netlists, parasitics and constraints, the tile's timing models at SS, TT and
FF, the pin order and the spare map of both levels. This guide describes
release 2.0, the 1,228.8 MHz grade. Both levels are signed off: one ``make
signoff`` from a clean checkout of commit 31598d9 (run ``make-signoff-8``)
rebuilt the layouts (tile DEF SHA-256 0d94ab57…, top 97e6d9dd…) and gave
``SIGNOFF PASS`` for the tile and for the top.

Release 2.0 is closed and timed at 813 ps only. The Stanchion-SPF
specification, section Speed grade: 1,228.8 MHz, does not claim it for
904 ps, which release 1.2 serves.

Release 2.1 adds a second top level for a slot about one wide by one tall,
the folded top ``spf_fabric_folded`` (268.272 x 291.6 um), with release 2.0's
tile in two rows of four and both streams on the west edge. It is described
in `Folded top`_. The rest of this guide covers the tile and the one-row top,
which release 2.1 leaves as they were but for one statement in the tile's LEF.

Each figure below names the run record that gave it. Where no run is named,
the figure is that of ``make-signoff-8``, whose layouts are the ones handed
over, and figures that its record does not list are quoted from the reports
of ``make-signoff-9``, on the same layouts, in run ``readings-2.0``. Release 1.2's figures are marked as such
and come from ``make-signoff-7``.


Changes from release 2.2
========================

Release 2.3 lays out both tops again from release 2.2's netlist. No RTL,
port, pin, pin order, outline, supply pin, bump array, latency or rate
changes, and the tile is release 2.0's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - One-row top's channels
     - plain: the seven channels between tiles have no cell rows and hold no
       cell, as in the folded top (release 2.2: 7,608 cells)
   * - Hold cells
     - 488 at the one-row top and 617 at the folded top (release 2.2: 752 and
       1,936), counted by ``make hold-report`` and ``make
       folded-hold-report``
   * - Memory clocks
     - each memory's clock gate is tapped where the register tree runs 60 ps
       (one-row) or 100 ps (folded) ahead of its nearest leaf at SS; the
       folded top's block skew is 95.1 ps of the 100 ps limit
   * - Both tops' layouts, timing views, SPEF and spare maps
     - new; 24 spare groups at the one-row top (release 2.2: 30) and 22 at
       the folded top
   * - Both tops' sign-off figures
     - in the README of the repository, run ``make-signoff-12``, and the
       closure in ``runs/closure-2.3.rst``


Changes from release 2.1
========================

Release 2.2 changes the top's RTL in two places. The acknowledge queue holds
48 entries instead of four, and the parser issues a row in the cycle in
which the row closes an open packet. With ``m_axis_tready`` held at 1, a
stream of rows, SELECTs and rejected one-beat packets now moves one beat per
cycle at any spacing, where release 2.1 let at most four one-beat packets
through in each row latency.
No port, latency, packet format or status changes, and every output beat is
the same in content and order. The Stanchion-SPF interface, section Throughput and
latency, gives the rates and the cost of a STORE and a LOAD.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Tile
     - none: its layout, netlist, Liberty, SPEF and LEF are release 2.1's
       byte for byte
   * - Outlines, pins, pin orders, supply pins, bump arrays
     - none, at both tops. The folded top keeps release 2.1's width of
       268.272 um.
   * - Both tops' layouts
     - new, from a netlist of 18,174 cells (11,079 in release 2.1), at 53.7%
       (one row) and 53.6% (folded) starting utilization
   * - Timing views and SPEF of both tops
     - new
   * - Spare maps
     - new at both tops. The top's three spare trials were wired on release
       2.0's top and apply to it only (commit a3d213f).
   * - Clock of the folded top
     - each memory's clock gate is tapped where the tree runs 60 ps ahead of
       its nearest leaf

The queue costs about 1,300 um2 of cells and 2.9 mW at SS on the sign-off
workload. The sign-off figures of both tops are in the README of the
repository, run ``make-signoff-11``, and the closure in
``runs/closure-2.2.rst``.


Changes from release 1.2
========================

Release 2.0 runs ``clk`` at 813 ps in ``func`` mode instead of 904 ps. Both
levels were synthesized, placed and routed again at the new period, and the
tile's port maxima were derived again for it. The outline of both levels,
every pin and its place, the supply pins and the pin order files are
unchanged, and so are the RTL, the shift clock of 5.0 ns, the uncertainties,
the derates and the corners. The tile's LEF in the grade's views is byte for
byte the file of release 1.2 (``cmp`` found no difference), and so are both
pin order files. The top's LEF is written by ``make handoff``, and the
release record compares it with release 1.2's. The top's final DEF has
release 1.2's die area and the same ``PINS`` section, supply pins included,
line for line.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Hand-off file
     - Change
   * - ``spf_stripe.lef``
     - none, byte for byte release 1.2's
   * - ``spf_fabric.lef``
     - none in outline, pins or supply pins, compared in the release record
   * - ``spf_stripe.pins``, ``spf_fabric.pins``
     - none
   * - ``spf_stripe.gds``, ``.v``, ``.spef``
     - new layout at the same outline, synthesized and repaired at 813 ps,
       with 18 spare groups and 530 hold cells
   * - ``spf_stripe_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - new timing of the new layout and the new port budgets. The
       ``minimum_period`` of ``clk`` is 765.2 ps in the SS view.
   * - ``spf_stripe_func.sdc``
     - ``create_clock -period 813``, and new maxima on the north inputs
       (300 ps), on the west inputs and ``scan_in`` (440 ps) and on the east
       outputs and ``scan_out`` (450 ps). The minima, and so the hold split
       between two tiles, are unchanged.
   * - ``spf_stripe_shift.sdc``
     - the same new maxima, at the same 5.0 ns clock
   * - ``spf_fabric.gds``, ``.v``, ``.spef``
     - new layout at the same outline, synthesized and repaired at 813 ps,
       with 24 spare groups and 596 hold cells
   * - ``spf_fabric_func.sdc``
     - ``create_clock -period 813``, and ``rst_n`` bounded to 813 ps. The
       stream ports' budgets are unchanged.
   * - ``spf_fabric_shift.sdc``
     - ``rst_n`` bounded to 813 ps, at the same 5.0 ns clock
   * - ``spf_stripe_spares.csv``, ``spf_fabric_spares.csv``
     - new maps, 288 and 384 rows

The figures that change for the integration:

=====================================  ==================  ===================
Figure                                 Release 1.2         Release 2.0
=====================================  ==================  ===================
``func`` period                        904 ps              813 ps
Tile ``clk`` minimum period, SS view   881.7 ps            765.2 ps
Tile port maxima, north, west, east    600 ps each         300, 440, 450 ps
Tile power                             7.72 mW             8.40 mW
Top power, tiles included              110.60 mW           119.06 mW
Mean current per VDD bump              17.6 mA             18.9 mA
Tile drop limit, drop                  0.5%, 0.471%        0.65%, 0.475%
Top drop limit, drop                   2.5%, 1.812%        2.35%, 1.965%
Spare groups, tile and top             16 and 22           18 and 24
Hold cells, tile and top               554 and 549         530 and 596
=====================================  ==================  ===================

Power is on the sign-off workload at SS, and each drop is the worse rail
(see `Power`_). A tool that reads the tile's views checks the period of the
top's clock against the ``minimum_period`` of the tile's ``clk`` pin (see
`Clock`_). Release 1.2's view gave 881.7 ps, above 813 ps, because it was
written from the tile timed at 904 ps, so it must not be used at the new
period. Release 2.0's view is written from the tile closed at 813 ps. The
spare groups were placed again by each change case's reach at 813 ps (see
`Metal-only changes`_). Hold cells are counted in the routed DEF by ``make
hold-report`` (run ``grade-813-closure``). The top's scan segments follow the
new placement, so take the scan chain order from the netlist that you
receive.


Changes from release 1.1
========================

Release 1.2 adds groups of spare cells to both levels for metal-only changes
(see `Metal-only changes`_), and the spare map of each level to the hand-off
folder. The outline of both levels, every pin and its place, the supply pins
and the pin order files are unchanged, and the tile's LEF is byte for byte
the file of release 1.1. The RTL of both levels is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Hand-off file
     - Change
   * - ``spf_stripe.lef``, ``spf_fabric.lef``
     - none in outline, pins or supply pins
   * - ``spf_stripe.pins``, ``spf_fabric.pins``
     - none
   * - ``spf_stripe.gds``, ``.v``, ``.spef``
     - new layout at the same outline, with 16 spare groups placed in free
       sites; every other cell of the placement stands where it stood
   * - ``spf_stripe_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - new timing of the new layout, with the same port budgets
   * - ``spf_stripe_func.sdc``, ``_shift.sdc``
     - unchanged in content, with the new reference register
   * - ``spf_fabric.gds``, ``.v``, ``.spef``
     - new layout at the same outline, with 22 spare groups, and the top's
       scan segments stitched along the clock tree (same chains, another
       order of the top's flops)
   * - ``spf_fabric_func.sdc``, ``_shift.sdc``
     - unchanged in content, with the new reference register
   * - ``spf_stripe_spares.csv``, ``spf_fabric_spares.csv``
     - new: every spare and tie cell of the level with its group, cell,
       place and orientation

Take the scan chain order from the netlist that you receive. The spare flops
are outside the scan chains and have their clock pins tied low.


Changes from release 1.0
========================

Release 1.1 takes back the power and area that hold repair and the memories'
clocks spent in release 1.0. The outline of both levels, every pin and its
place, the supply pins and the pin order files are unchanged, and the tile's
LEF is byte for byte the file of release 1.0, so a floorplan built on
release 1.0 holds.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Hand-off file
     - Change
   * - ``spf_stripe.lef``, ``spf_fabric.lef``
     - none in outline, pins or supply pins
   * - ``spf_stripe.pins``, ``spf_fabric.pins``
     - none
   * - ``spf_stripe.gds``, ``.v``, ``.spef``
     - new layout at the same outline: hold repair may use the kit's delay
       cells, repair times both sign-off modes, and the scan chains are
       stitched along the clock tree (same chains and lengths, another order
       of flops)
   * - ``spf_stripe_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - new timing of the new layout, with the boundary's hold budget split
       between the two tiles (see `Port budgets`_)
   * - ``spf_stripe_func.sdc``, ``_shift.sdc``
     - west inputs and ``scan_in`` hold against -21 ps instead of -35 ps,
       east outputs and ``scan_out`` keep -25 ps instead of 0 ps
   * - ``spf_fabric.gds``, ``.v``, ``.spef``
     - new layout at the same outline: each memory clock pin is driven by a
       clock gate of its own, clocked early from the register tree (see
       `Clock`_)
   * - ``spf_fabric_func.sdc``, ``_shift.sdc``
     - unchanged in content, with the new reference register

The RTL of the tile is unchanged. The top's RTL gates each memory's clock
with the memory's own enables, which the Stanchion-SPF specification, section
Memory clocks, describes. Take the scan chain order from the netlist that you
receive.


Hand-off files
==============

``make handoff`` collects the deliverables in ``build/handoff/`` from the
routed final databases of the tile and both tops. Only final results are
prerequisites, so make reruns a layout only where a final result is out of
date.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``spf_stripe.gds``
     - tile layout
   * - ``spf_stripe.lef``
     - tile abstract, signal pins on M4 and M5, supply pins on M6, M1 to M6
       obstructed over the whole tile, ``SYMMETRY X Y`` since release 2.1
   * - ``spf_stripe_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - tile timing models, written without port drivers
   * - ``spf_stripe.v``
     - routed tile netlist
   * - ``spf_stripe_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - tile parasitics, one extraction per corner
   * - ``spf_stripe_func.sdc``, ``spf_stripe_shift.sdc``
     - tile constraints, one file per mode
   * - ``spf_fabric.gds``
     - top layout with the tile layout merged in. The kit has no layout of
       the memories, so they are empty cells.
   * - ``spf_fabric.lef``
     - top abstract, signal pins on M5 and M6, supply pins on M9, M1 to M9
       obstructed over the whole die but for the monitor keep-out, which is
       open on M1 to M4 and the implant layers
   * - ``spf_fabric.v``
     - routed top netlist, with the tiles and memories as cells
   * - ``spf_fabric.spef``
     - top parasitics, one extraction read at every corner
   * - ``spf_fabric_func.sdc``, ``spf_fabric_shift.sdc``
     - top constraints, one file per mode
   * - ``spf_stripe.pins``, ``spf_fabric.pins``
     - pin order of both levels, copied unchanged
   * - ``spf_stripe_spares.csv``, ``spf_fabric_spares.csv``
     - spare map of each level, written from the routed DEF by
       ``scripts/spare_map.py`` (see `Metal-only changes`_)
   * - ``spf_fabric_folded/``
     - the folded top's views (see `Views of the folded top`_)
   * - ``MANIFEST``
     - commit, then name, size in bytes and SHA-256 of every file above and
       of every file in the folded top's folder

Each hand-off SDC stands alone. It sources nothing, and every port budget is
resolved to a number and given against the clock pin of one reference
register, the one whose arrival lies nearest the mean register arrival at
SS, TT and FF. ``make handoff`` reads each SDC in a fresh timing session and
writes the manifest only when the worst setup and hold slack at SS, TT and
FF equal those of the project's own constraints. No timing model of the top
is handed over. You time the top from its netlist and SPEF with the kit's
cells, the memories' Liberty and the tile's Liberty views.

The top's own flow reads nothing of the tile but its LEF and its SS and FF
Liberty views from ``build/spf_stripe/views/``, for synthesis, placement,
clock tree, routing and timing, and the tile's GDS only in the GDS merge.
The TT view serves the sign-off and the project's checks. On release 1.0's
flow, run ``fabric-from-views`` built the top in a build folder that held only
those files of the tile and wrote the same final DEF as the normal build.
That run was not repeated for release 2.0. CI does
not route the tile, so it places the top on provisional views that the top's
make rules write from the placed tile database. Those views are never handed
over.


Placing the tile
================

In the one-row top, place every tile at R0. The pin order, the twin tracks
and the one-row top's power straps are all set up for R0. The tile's LEF also
allows the mirrored orientations, but the only one built and checked is MY in
the folded top's south row, 0.006 um west of the grid below (see
`Placement of the folded top`_).

The tile's origin must lie on a grid of 0.432 um by 2.16 um. The step of
2.16 um is eight cell rows of 0.27 um and 45 M4 tracks of 0.048 um, and
0.432 um is eight sites of 0.054 um and nine M5 tracks of 0.048 um. On this
grid the tile's rows and its M4 and M5 pins fall on the top's own rows and
tracks.

=====================================  ========================================
Tile row                               Value
=====================================  ========================================
Tile outline                           38.286 x 114.48 um
Tile pitch                             48.384 um
Channel between tiles                  10.098 um
Origin of ``u_stripe`` k (k = 0 to 7)  x = 70.848 + 48.384 k um, y = 28.08 um
Row of tiles                           376.974 um
=====================================  ========================================

The pitch is the tile width and a 10 um channel, rounded up to the
0.432 um grid, as derived in the Stanchion-SPF specification, section Die.

Each of the 225 west pins of the tile has its east twin on the same M4 track
(Pin order, section Format), so an east pin faces its neighbour's west pin
across the channel and the two connect by a straight M4 wire. The hierarchy
checks (``make check-hier``) of ``make-signoff-8`` found 225
of 225 twins on the same track, reading the routed tile against its pin order
file. In release 2.0's top, each of the 1,512 nets between two tiles is a
wire alone, with no cell on it (``grade-813-closure``). The channels are
plain from release 2.3 on: they have no cell rows, and ``make
fabric-channel-cells`` finds no cell in them (``make-signoff-12``). Release
2.0's top had 380 cells in them (run ``readings-2.0``) and release 2.2's
7,608.
The north pins (``clk``, ``rst_n``, ``scan_en``, ``ctl_enable`` and
``ctl_context``) lie on M5 in the middle of the north edge.


Clock
=====

The tile's clock pin is ``clk`` on M5 at the middle of its north edge
(x = 19.164 um). Its Liberty views carry the insertion delay from the pin to
the tile's flops as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, so a tool that reads the views times the tile's flops at the pin
arrival plus this delay. The table gives the rise values of release 2.0's
views at an input transition of 20 ps. At the transition that the top gives,
the top's clock report takes the mean of the two as 213.9 ps at SS, 159.0 ps
at TT and 126.7 ps at FF.

======  ===========  ===========  ==========================  ==========
Corner  Liberty min  Liberty max  Clock report, min to max    Skew
======  ===========  ===========  ==========================  ==========
SS      200.0 ps     227.8 ps     207.0 to 223.1 ps           16.1 ps
TT      147.7 ps     170.3 ps     150.2 to 165.5 ps           15.3 ps
FF      116.6 ps     136.8 ps     117.7 to 132.7 ps           15.0 ps
======  ===========  ===========  ==========================  ==========

The clock report is that of ``make stripe-clock-report`` in
``make-signoff-8``. It times all 3,674 clocked flops of the routed tile
from its ``clk`` pin, and names and leaves out the 18 spare flops, whose
clock pins are tied low. The specification's limits are 250 ps of insertion
and 60 ps of skew inside a tile, and the SS insertion lies above its target
of about 170 ps. Release 1.2's tile gave 202.5 to 219.5 ps and 17.0 ps of
skew at SS.

The views also give ``clk`` a ``minimum_period`` of 765.2 ps at SS,
555.8 ps at TT and 448.5 ps at FF, all within 813 ps.

All eight tile clock pins must arrive within 20 ps of each other at every
corner. They arrive within 7.7 ps at SS (173.8 to 181.5 ps from the ``clk``
port), 6.8 ps at TT and 6.3 ps at FF, with a block skew of 68.6 ps at SS
against 100 ps (the top's clock report). Flat timing of both netlists in the
hierarchy checks gives the same spread of 7.7 ps at worst, a block skew of
68.6 ps and 412.2 ps from the ``clk`` port to the latest flop against
595 ps. The block skew is mostly the memories' clock pins, which come early
on purpose. In release 1.2 the tile pins arrived within 1.6 ps.

The top's tree, planned in the Stanchion-SPF specification, section Top
clock tree, and described with run ``fabric-clock-tree``, has three parts:

* a register tree of BUFx12 over the top's 3,571 registers, with its skew
  bounded at 30 ps,
* one clock gate for each of the ten memory clock pins, beside the pin, in
  the size ``ICGx4_ASAP7_75t_R``, clocked three levels of the register tree
  above its nearest leaf, so that the memory's clock pins come early against
  the memories' 50 ps of hold. In release 2.0's top they come 7.1 to 47.9 ps
  before the registers' target at SS, and from 25.6 ps before it to 0.4 ps
  after it at FF (the top's clock report),
* a binary tree of seven BUFx12 in the north strip over the eight tile clock
  pins, each buffer over a channel, with branches of equal length on each
  level.

The tile tree is delayed at its root by BUFx4 buffers until the top's
registers meet the tile pin arrival plus the tile's mean insertion delay, so
that they are clocked with the tile flops. The drain's output registers,
behind their own clock gate, can get more BUFx4 ahead of the gate in the same
way. Release 2.0's top has one buffer at the root of the tile tree and none
ahead of the drain's gate. Each memory's clock runs only in the cycles that
access it (the Stanchion-SPF specification, section Memory clocks).


Power
=====

The tile's supply pins are horizontal M6 straps across its whole width, 21
for VDD and 21 for VSS, 0.288 um wide and 5.4 um apart for each net, with
every VSS strap 0.384 um below a VDD strap. The top crosses them with M7
straps 0.544 um wide at a quarter of the tile pitch (12.096 um), which gives
three VDD and VSS pairs over each tile and one in each channel, and joins
them with M6 to M7 vias. Above M7 the top has a mesh of 2 um straps on M8
and M9, each net every 6 um. The M9 straps are the top's supply pins.

The IR drop limit of 3% per rail is shared between the levels (the
Stanchion-SPF specification, section IR drop). Drop is taken at SS
(0.63 V). Release 2.0 moves 0.15% of the share to the tile, whose current
rises with its clock. Release 1.2 gave the tile 0.5% and the top 2.5%.

=====================================  =====  =========
Level                                  Share  At 0.63 V
=====================================  =====  =========
Tile, from its M6 pins to its cells    0.65%  4.1 mV
Top, from the bumps to the tile pins   2.35%  14.8 mV
=====================================  =====  =========

The top's drop is analysed with the bump array below, and this array is what
the fabric needs from the SoC. VDD and VSS bumps alternate every 50 um along
each row, the rows stand 100 um apart, and each row starts with the other
net. The first bump is VDD at x = 10.0 um and y = 29.8 um from the die's
south-west corner. Each bump is a 16 um pad over the M9 straps of its net,
fed at points 4 um apart along each strap under the pad. The die holds 10
VDD and 10 VSS bumps.

Bump centres, in um from the die's south-west corner:

=====  =====  =========================  =========================
Row    y      VDD at x                   VSS at x
=====  =====  =========================  =========================
South  29.8   10, 110, 210, 310, 410     60, 160, 260, 360, 460
North  129.8  60, 160, 260, 360, 460     10, 110, 210, 310, 410
=====  =====  =========================  =========================

The memories draw much of the top's current, so they stand on the bump
rows. On each row the configuration store and the input buffer stand back
to back between the VDD bump at x = 10 um and the VSS bump at x = 60 um
(x = 21.17 to 48.41 um), and the output buffer stands under the last bump
column (x = 455.76 to 464.12 um). If your bump map
differs from this array, the top's drop must be analysed again.

=========================  =====  ======  ==================  ======================
Static IR drop at SS       Limit  Drop    Worst at            Run
=========================  =====  ======  ==================  ======================
Top, VDD                   2.35%  1.795%  ``u_outbuf_hi``     ``make-signoff-8``
Top, VSS                   2.35%  1.965%  ``u_outbuf_lo``     ``make-signoff-8``
Tile, VDD                  0.65%  0.475%  ``clkbuf_leaf_38``  ``make-signoff-8``
Tile, VSS                  0.65%  0.435%  ``clkbuf_leaf_38``  ``make-signoff-8``
=========================  =====  ======  ==================  ======================

Release 1.2 dropped 1.678% (VDD) and 1.812% (VSS) at the top and 0.471% in
the tile (``make-signoff-7``), against 2.5% and 0.5%.

The bumps carry the top's whole current, the tiles' included. The sign-off's
IR analysis feeds each net from all of its source points at once and gives
the current of each wire segment, not of each source, so the table gives the
mean current of a VDD bump: the power on the sign-off workload at SS, over
the sign-off's supply of 0.63 V, over the 10 VDD bumps. The VSS bumps return
the same current. How the current divides among the bumps was not read.

===============================  ===========  ===========
Top, at SS                       Release 1.2  Release 2.0
===============================  ===========  ===========
Power, tiles included            110.60 mW    119.06 mW
Supply current at 0.63 V         175.6 mA     189.0 mA
Mean current per VDD bump        17.6 mA      18.9 mA
===============================  ===========  ===========

The power of release 1.2 is that of ``make-signoff-7``. The top's power
counts each tile at the 8.40 mW of the tile's own run (7.72 mW in release
1.2), and each memory at its model's power plus 3 mW.


Scan
====

Both levels have eight scan chains. In the tile, the scan flops are stitched
once the clock tree stands, so that neighbours in a chain share a clock net:
the flops of each clock net are taken together, the nets in rows 4.32 um
high from north to south, and the walk is cut into eight chains of 460 and
454 flops from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east
edge, on the same M4 track as ``scan_in[i]``. At the top, chain i
runs from the top's ``scan_in[i]`` on the west edge through a segment of the
top's own flops west of the row's middle, through ``scan_in[i]`` of tile 0
to ``scan_out[i]`` of tile 7, and through a segment of the top's flops east
of the middle to ``scan_out[i]`` on the east edge. Since release 1.2 the top's
segments are stitched once the clock tree stands as well, each clock net's
flops on one side. The spare flops of both levels are in no chain.

The chains of release 2.0's routed netlists, the ones that you receive, are
given below as the scan check traced them on the released layouts (run
``readings-2.0``). It shifted a pattern through every chain of both levels
at 200 MHz, held ``rst_n`` high throughout, and passed.

=======  ==================  ========================  ====================
Chain    Tile                Top (west, tiles, east)   Top chain
=======  ==================  ========================  ====================
0 to 6   460, not inverting  256, 8 x 460, 192         4,128, not inverting
7        454, not inverting  250, 8 x 454, 185         4,067, inverting
=======  ==================  ========================  ====================

The kit's scan flop has only an inverted output, so a chain inverts when it
holds an odd number of flops. The top's segments change with each placement,
so take the lengths and inversions from the netlist that you receive. Release
1.2's top chains held 4,127 flops (0 to 6, inverting) and 4,074 (7, not
inverting), and release 1.0's the same lengths as release 2.0's.

Scan shift runs at 200 MHz (5.0 ns). ``scan_en`` selects the mode and is a
static control. It is 1 in shift and 0 in functional mode and at-speed
capture, is held by case analysis in each mode's constraints, and is not
timed as a data signal. It must settle before the first shift or capture
edge. In the tile it also opens every clock gate.


Monitor keep-out
================

The top keeps a region free for the SoC's thermal and process monitor. Its
west edge lies 10 um east of the die's centre line.

========  ===================================================
Region    25 x 25 um on the south edge, x = 256.24 to 281.24 um
          and y = 0 to 25 um
Blocked   cell placement, and routing on M1 to M4
Allowed   signal wires of the top crossing on M5 to M7
========  ===================================================

The hierarchy checks of ``make-signoff-8`` found no cell
and no signal net in the region. The top's abstract obstructs M1 to M9 over the whole die but
leaves the keep-out open on M1 to M4 and on the implant layers, so the
monitor can be placed there from the abstract. M5 to M9 stay obstructed over
it, since the top's wires and straps cross it there.


Port budgets
============

The top's ``clk`` enters on M5 at the middle of the north edge
(x = 246.25 um), beside ``rst_n`` and ``scan_en``. The stream and scan ports
are on M6, with ``s_axis`` and ``scan_in`` on the west edge and ``m_axis``
and ``scan_out`` on the east edge.

Budgets are external delays against the mean clock arrival at the level's
registers. Both levels use an 813 ps period in ``func`` and 5.0 ns in
``shift``, 27 ps setup and 8 ps hold uncertainty, and 5% OCV.

Tile, in both modes (ps):

=================================  ==========  ==========  =====================
Ports                              Input       Output      Driver or load
=================================  ==========  ==========  =====================
North inputs                       -35 to 300              ``BUFx2_ASAP7_75t_L``
West inputs (``w_*``)              -21 to 440              ``BUFx2_ASAP7_75t_L``
``scan_in``                        -21 to 440              ``BUFx2_ASAP7_75t_L``
East outputs (``e_*``)                         -25 to 450  3 fF
``scan_out``                                   -25 to 450  3 fF
``clk``                                                    ``BUFx2_ASAP7_75t_L``
=================================  ==========  ==========  =====================

The north inputs are ``rst_n``, ``scan_en``, ``ctl_enable`` and
``ctl_context``, which come from the top's own registers. Release 1.2 gave
every tile port a maximum of 600 ps. At 813 ps those maxima left too little
of the period inside the tile, so the maxima were derived again from the
top's flat timing (the Stanchion-SPF specification, section Port budgets).
The west and east maxima add up to more than the period, and a boundary
still meets setup, because each tile keeps its own side within what the
other's budget leaves (336 ps on the output side and 346 ps on the input
side). Flat timing across the nine boundaries is the proof. In the hierarchy
checks of ``make-signoff-8`` the worst flat setup slack
across them is 394.3 ps at SS, and 96.9 ps would remain with both sides at
their whole share.

Hold across a tile boundary is shared by the two tiles: the launching tile
keeps each east pin and ``scan_out`` at least 33 ps after its mean clock
arrival (the -25 ps minimum and 8 ps of hold uncertainty), and the receiving
tile holds against west data that changes 21 ps before its own. The two minimums add up to the
46 ps that the planned tile-pin spread of 20 ps, 18 ps of OCV on the top's
clock branches and the 8 ps hold uncertainty need, so nothing is added in the
channels (the Stanchion-SPF specification, section Port budgets). If you
place the tiles yourself, keep their clock pins within 20 ps of each other at
every corner, or the sum no longer covers the boundary. The minima are those
of release 1.2. In the hierarchy checks of ``make-signoff-8`` the worst hold across the nine boundaries is 14.0 ps
in ``func`` and 13.3 ps in ``shift`` at FF.

Top, in both modes (ps):

===========================  ========  ========  =====================
Ports                        Input     Output    Driver or load
===========================  ========  ========  =====================
``s_axis`` inputs            0 to 360            ``BUFx2_ASAP7_75t_R``
``s_axis_tready``                      0 to 360  2 fF
``m_axis`` outputs                     0 to 450  4 fF
``m_axis_tready``            0 to 450            ``BUFx2_ASAP7_75t_R``
``scan_in``                  0 to 450            ``BUFx2_ASAP7_75t_R``
``scan_out``                           0 to 450  4 fF
``scan_en``                  0 to 100            ``BUFx2_ASAP7_75t_R``
``rst_n``                    0                   ``BUFx2_ASAP7_75t_R``
``clk``                                          ``BUFx2_ASAP7_75t_R``
===========================  ========  ========  =====================

The ``s_axis`` inputs are ``tdata``, ``tuser``, ``tlast`` and ``tvalid``,
and the ``m_axis`` outputs the same four. The 100 ps on ``scan_en`` budgets
only its own tree across the die. ``rst_n`` has no hold check and at most
813 ps from the port to the synchronizer in both modes (904 ps in release
1.2).


Reset
=====

``rst_n`` is asynchronous and active low. It must stay low for at least two
cycles with ``clk`` running, because the top samples it in a two-flop
synchronizer and registers the result once more for each tile, whose reset is
synchronous. The top's own logic leaves reset 4 cycles after the
synchronized release, 3 cycles after the tiles, so no row that was in a tile
reaches ``m_axis`` after the reset. ``clk`` may stop low between two rising
edges in functional mode, and ``rst_n`` acts only at rising edges
(Stanchion-SPF specification, section Clock and modes).

==============================================  ==================================================
Stream port, on the RTL                         Edge of ``clk``
==============================================  ==================================================
``s_axis_tready`` and ``m_axis_tvalid`` are 0   from the 3rd rising edge after ``rst_n`` falls
``s_axis_tready`` rises                         on the 7th rising edge after ``rst_n`` rises
==============================================  ==================================================

When ``s_axis_tvalid`` is 1, a beat is taken in the cycle that this edge
starts, and it starts a new stream. A reset drops every row and acknowledge in flight, and a
packet that was only partly taken gets no acknowledge. It empties both
buffers, restores the 64 credits and invalidates every program and slot, so
that rows pass through unchanged with condition bits 0 until a new STORE,
LOAD and SELECT. Tile contexts and SRAM contents are kept but cannot be used
before then. The Stanchion-SPF interface, section Fabric reset, gives the
details.


Metal-only changes
==================

Both levels carry groups of spare cells, so that a logic change can be made
in metal alone. The tile holds 18 groups (270 spares and 18 tie cells) and
the top 24 (360 and 24), each with 14 spare gates, a spare flop and a tie
cell that holds their inputs low (run ``spare-reach-813``). Release 1.2 held
16 and 22 groups. The Stanchion-SPF specification, section Spare cells, gives
the mix and how it was chosen. Every group of release 2.0 is whole in the
released layouts. Each likely change has been tried in metal on copies of
them (see `Tried change cases`_).

The spare map of each level is in the hand-off folder as
``spf_stripe_spares.csv`` and ``spf_fabric_spares.csv``, written from the
routed DEF, with one row for each spare and tie cell. The first line is a
comment that names the DEF and its SHA-256.

=========================  =====================================================
Column                     Contents
=========================  =====================================================
``group``                  group name, ``spare_g00`` upwards
``instance``               instance name, for example ``spare_g05_nand2_l0``
``cell``                   library cell
``x_um``, ``y_um``         lower-left corner of the cell in the DEF, in um
``orientation``            orientation in the routed DEF
``trial``                  change case whose trial takes the spare, if any
=========================  =====================================================

A metal-only change may alter the routing layers, M2 to M9, the vias between
them and to M1, V1 to V8, and M1 where a via lands on a cell's pin. Wells,
diffusion, poly, gate cut, the threshold implants, the contacts to diffusion
and gate, and V0 stay as released. The eight tiles are instances of one cell,
so a change to the tile changes all eight at once, and the tile's map gives
the spares of every instance in the tile's own coordinates.

Tried change cases
------------------

Each of the specification's eight change cases has been carried out as a
metal-only ECO on release 2.0's routed databases and judged by the sign-off
(run ``spare-trials``). A real change starts from the nearest tried case.
The Stanchion-SPF specification, section Spare cells, gives each case's
mapping in full.

.. list-table::
   :header-rows: 1

   * - Case
     - Level, groups
     - Spares
     - Pins moved
     - Masks
     - Setup slack at SS, release and trial
   * - ``saturation``: SHR saturates on a lost sign bit, element 7
     - tile, ``spare_g15``
     - 3 NAND2, NOR2, INV, DFF
     - 1
     - M1 to M6, V1 to V5
     - 56.1, 56.6 ps
   * - ``predicate_select``: a compare element passes its lane, element 5
     - tile, ``spare_g11``
     - NAND2, NOR2
     - 1
     - M1 to M6, V1 to V5
     - 214.3, 210.2 ps
   * - ``predicate_two_bits``: the lane condition must match the sense too,
       element 1
     - tile, ``spare_g02``
     - 2 XOR2, OAI21
     - 1
     - M1 to M6, V1 to V5
     - 372.4, 315.9 ps
   * - ``added_register``: the condition output takes the previous row's
       compare, element 1
     - tile, ``spare_g16``
     - INV, DFF
     - 1
     - M1 to M5, V1 to V4
     - 519.3, 519.4 ps
   * - ``context_decode``: the enable drops from context 5 up
     - tile, ``spare_g03``
     - NAND2, INV
     - 1
     - M1 to M6, V1 to V5
     - 125.8, 107.2 ps
   * - ``packet_check``: RANGE also rejects slot 5
     - top, ``spare_g00``
     - OAI21
     - 4
     - M1 to M7, V1 to V6
     - 85.0, 84.0 ps
   * - ``skip_enables``: every ``demand`` bit is set on ``mask_start``
     - top, ``spare_g01``, ``spare_g02``
     - 8 NAND2, 2 of them SLVT
     - 16
     - M1 to M7, V1 to V6
     - 119.4, 87.3 ps
   * - ``drain_credit``: a row is read only under two rows in the stage
     - top, ``spare_g03``
     - NOR2, 2 INV, AOI21
     - 2
     - M1 to M7, V1 to V6
     - 83.5, 83.7 ps

Slack is the worst over the endpoints reached through the nets that the case
touches, on the router's extraction. Hold at FF moved by 3.1 ps at most, and
both levels' worst slacks stayed release 2.0's. Each routing stage took 17 to
27 s.

A case lives in ``eco/<case>/``: ``rtl.patch`` holds the RTL change, which
make applies to a copy of ``rtl/`` in ``build/eco/<case>/rtl/``, and
``wiring.tcl`` wires the spares with three commands: ``eco_net NAME``
creates the net that a spare's output drives, ``eco_connect INSTANCE PIN
NET`` moves one pin onto a net, and ``eco_tie INSTANCE PIN`` puts a spare's
input back on its group's tie net. Only a spare's pins and a design cell's
inputs may move, and the script stops on a net left with other than one
driver or without a load. The released layouts must be built first
(``make``). Then, for a case:

=========================================  ======================================================
Command                                    Result
=========================================  ======================================================
``make build/eco/<case>/7_wired.def``      wired netlist, no new routes, for the logic checks
``make spare-wired-<case>``                equivalence of the wired netlist with the patched RTL
``make build/eco/<case>/7_trial.gds``      rerouted database, DEF, netlist and GDS
``make spare-trial-<case>``                trial sign-off (``signoff/eco/<case>.toml``)
``make build/eco/<case>/paths.txt``        slack of the changed paths, release against trial
``make spare-drc-<case>``                  masks that change and the DRC of their windows
``make spare-fault-<case>``                equivalence must fail with the wiring left out
``make spare-trials``                      all of the above for every case
=========================================  ======================================================

The trial's sign-off configuration includes the level's locked limits and
keeps, in its ``[frozen]`` table started from the released DEF, the ports,
base layers, pins, pin order, outline and clock tree, with goals of no cell
added, removed, moved or resized. Where a spare flop joins a clock leaf, the
flop is named under ``except``. Power and IR drop are left out of a trial's
sign-off, since their workload is the released bench, which fails on a
changed function. The router reroutes each touched net whole, clock leaves
included, and may move a neighbour's wires, so time the change again for
hold and skew. A tile change also needs the tile's views written again and
the top's hierarchy checks run with them (``make
spare-trial-hier-saturation`` shows how).

A spare adds its own delay and the wire to it and back, so a group serves a
change only within a reach of the endpoints where the change ends. The groups
of release 2.0 are placed by the reach of each likely change at 813 ps, and
the floorplan check holds the placed layout to it (run ``spare-reach-813``,
the Stanchion-SPF specification, section Spare cells). The placed distance
is the worst that the floorplan check measured, and the margin is the slack
that an LVT and an SLVT NAND2 spare leave at the reach, at SS, through the
NAND2's faster input.

==================================  ======  ========  ===============
Level and change                    Reach   Placed    Margin at reach
==================================  ======  ========  ===============
Tile, any cell                      20 um   18.7 um   see below
Tile, saturation flag               10 um   3.5 um    11.4, 18.5 ps
Top, any cell off the tile row      40 um   38.6 um   see below
Top, packet check                   40 um   15.3 um   83.2, 98.7 ps
Top, skip enables, two groups       40 um   16.0 um   8.1, 23.6 ps
Top, credit count                   10 um   2.6 um    44.9, 52.0 ps
==================================  ======  ========  ===============

The detour of a NAND2 spare over 2 x 20 um of wire is 62.1 to 66.9 ps (LVT)
at SS, 7.6% to 8.2% of the period, and over 2 x 40 um 111.3 to 120.2 ps. A
NOR2 costs 77.0 and 135.4 ps, and two spares in a row 73.0 to 94.6 ps and
119.5 to 138.3 ps (``make spare-detour-timing``, run ``spare-detour-813``,
and the specification, section Reach and count). At 40 um the skip enables therefore keep their margin only
with NAND2 spares driven through input A. As placed, at up to 14 um, the
trial kept 87.3 ps. The general reach serves only endpoints with more slack
than the detour. In the tile, 18 of 7,600 endpoints keep less than 62.1 ps,
all of them adder results and flags into R3, so make a change there from the
saturation group of its lane. On release 2.0's top, 104 of 9,586 endpoints keep less
than 111.3 ps and need a group within 20 um, and the ``u_ackq.entry``
registers stand up to about 31 um from their nearest group, so whether a
change there fits in metal is open (run ``spare-reach-813``). The flags of
lanes 0 and 1 share one saturation group, which holds one change.


Folded top
==========

``spf_fabric_folded`` is release 2.0's top level in an outline about one wide
by one tall, for an SoC slot of that shape. It is the same design as the
one-row top, with the same RTL and function, constraints, ``func`` period of
813 ps, port budgets, corners and limits, and it places release 2.0's tile
from the tile's views. The tiles stand in two rows of four, and both streams
and the scan ports are on the west edge. The folded top is built and signed
off as module ``spf_fabric``, the name that its run reports give, and is
handed off as cell ``spf_fabric_folded`` in every view, so both tops can sit
in one SoC library.

The folded top's sign-off, run ``folded-signoff-2`` on
``signoff/spf_fabric_folded.toml``, passed every check. In this section a
figure without a named run is that of ``folded-signoff-2``, and the one-row
top's figures are those of ``make-signoff-8``.

Differences from the one-row top
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Item
     - One-row top
     - Folded top
   * - Cell name in the views
     - ``spf_fabric``
     - ``spf_fabric_folded``, built as ``spf_fabric``
   * - Outline
     - 492.48 x 159.57 um (78,585.0 um2)
     - 268.272 x 291.6 um (78,228.1 um2)
   * - Tiles
     - one row of eight at R0
     - two rows of four, the north row at R0 and the south row at MY
   * - Stream and scan pins
     - ``s_axis`` and ``scan_in`` on the west edge, ``m_axis`` and
       ``scan_out`` on the east edge
     - all on the west edge
   * - Boundary from tile 3 to tile 4
     - a straight wire across a channel
     - the turn through the east column, with a repeater on every bit
   * - Channels
     - plain, with no cell rows, from release 2.3 on (380 cells in release
       2.0)
     - plain, with no cell rows
   * - Clock tree
     - one tile tree in the north strip
     - a tile tree for each row from one root
   * - Top's scan segments
     - west of the row's middle before tile 0, east of it after tile 7
     - north of the middle strip before tile 0, south of it after tile 7
   * - Bumps over the die
     - 10 VDD and 10 VSS
     - 9 VDD and 9 VSS
   * - Spare map
     - with the ``trial`` column
     - without the ``trial`` column
   * - Monitor keep-out
     - x = 256.24 to 281.24 um
     - x = 144.136 to 169.136 um

Everything else is the one-row top's: the constraints and the budgets of
`Port budgets`_, the tile and its views, the function, the memories and their
models, the reset of `Reset`_ and the supply pins on the M9 straps.

Views of the folded top
-----------------------

``make handoff`` writes the folded top's views into
``build/handoff/spf_fabric_folded/``, and ``make handoff-folded`` writes
them alone. The tile's views in ``build/handoff/`` serve both tops.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``spf_fabric_folded.gds``
     - top layout with the tile layout merged in, top cell renamed. The
       memories are empty cells, as in ``spf_fabric.gds``.
   * - ``spf_fabric_folded.lef``
     - top abstract, ``MACRO spf_fabric_folded``, with the monitor keep-out
       open in the obstructions as in ``spf_fabric.lef``
   * - ``spf_fabric_folded.v``
     - routed top netlist, module ``spf_fabric_folded`` with instances of
       ``spf_stripe``
   * - ``spf_fabric_folded.spef``
     - top parasitics, one extraction read at every corner,
       ``*DESIGN spf_fabric_folded``
   * - ``spf_fabric_folded_func.sdc``, ``_shift.sdc``
     - the one-row top's constraints, ``current_design spf_fabric_folded``
   * - ``spf_fabric_folded.pins``
     - pin plan, with its block line renamed
   * - ``spf_fabric_folded_spares.csv``
     - spare map, without the ``trial`` column (see `Scan and spares of the
       folded top`_)

Only the top of each view is renamed. The tile (``spf_stripe``), the
memories and the kit's cells keep their names, so take ``spf_stripe.gds``
and the tile's other views from the same hand-off when you merge the folded
top into your library. The folded SDCs are written and read back as in
`Hand-off files`_, on the renamed netlist and SPEF. ``make handoff`` also
runs ``scripts/handoff/check_names.py``, which fails on a view that does not
name ``spf_fabric_folded`` or still names ``spf_fabric``, and writes the
manifest only when these checks pass.

The tile's LEF now carries ``SYMMETRY X Y``, because the folded top places
tiles 4 to 7 at MY. The abstract writer writes no SYMMETRY statement, which
allows R0 only. This is the only change to the tile's views, and the others
are byte-identical to release 2.0's.

Placement of the folded top
---------------------------

The chain of tiles runs east along the north row and back west along the
south row, with tile 4 under tile 3 and tile 7 under tile 0. The table gives
each tile's south-west corner.

==========================  ===========  ======================================  =========
Instances                   Orientation  x                                       y
==========================  ===========  ======================================  =========
``u_stripe0`` to ``3``      R0           69.552, 117.936, 166.320, 214.704 um    159.84 um
``u_stripe4`` to ``7``      MY           214.698, 166.314, 117.930, 69.546 um    28.08 um
==========================  ===========  ======================================  =========

The south row stands 0.006 um west of the tile grid of `Placing the tile`_.
The tile is not a whole number of M5 pitches wide, and without the move the
north pins of a mirrored tile would stand 6 nm off the top's M5 tracks (run
``folded-floorplan``). The channels between neighbours in a row are
10.098 um wide and plain. The cell rows are cut over them, so only wires
cross them. The east column beside the rows is 15.282 um wide and holds the
turn (see `The turn from tile 3 to tile 4`_).

The memories stand in the west column on the bump rows.

===========  ======================================
Bump row     Memories
===========  ======================================
y = 229.8    ``u_cfgstore_hi``, ``u_inbuf_hi``
y = 129.8    ``u_cfgstore_lo``, ``u_inbuf_lo``
y = 29.8     ``u_outbuf_hi``, ``u_outbuf_lo``
===========  ======================================

The monitor keep-out is 25 x 25 um on the south edge, at x = 144.136 to
169.136 um and y = 0 to 25 um, with its west edge 10 um east of the die's
centre line. The abstract leaves it open on M1 to M4 and the implant layers,
as in `Monitor keep-out`_.

Pins of the folded top
----------------------

The folded top has 288 signal pins on M6 on the west edge and 3 on M5 on the
north edge. The ``s_axis`` and ``scan_in`` pins stand beside tile 0
(y = 159.84 to 274.32 um), and the ``m_axis`` and ``scan_out`` pins beside
tile 7 (y = 28.08 to 142.56 um). The table lists them from north to south,
as ``pins/spf_fabric_folded.pins`` places them. That file gives each pin's
track and offset.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Pins
     - Layer
     - Place, in um
   * - ``s_axis_tdata`` lanes 0 to 3 (bits 63:0)
     - M6
     - y = 273.040 to 199.504
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tuser[0]``
     - M6
     - y = 199.248 to 197.136
   * - ``s_axis_tdata`` lanes 4 to 7 (bits 127:64)
     - M6
     - y = 196.880 to 164.688
   * - ``scan_in[0]`` to ``scan_in[7]``
     - M6
     - y = 164.432 to 161.232
   * - ``m_axis_tdata`` lanes 0 to 3
     - M6
     - y = 108.368 to 81.040
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tuser[0]`` to ``m_axis_tuser[8]``
     - M6
     - y = 80.848 to 75.728
   * - ``m_axis_tdata`` lanes 4 to 7
     - M6
     - y = 75.536 to 48.272
   * - ``scan_out[0]`` to ``scan_out[7]``
     - M6
     - y = 48.016 to 45.136
   * - ``rst_n``, ``clk``, ``scan_en``
     - M5
     - x = 133.932, 134.124, 134.316

Within a lane the highest bit is the northernmost, so the top pin is
``s_axis_tdata[15]`` and the bottom pin ``scan_out[7]``.

Clock tree over two rows
------------------------

``clk`` enters at the middle of the north edge. A root buffer in the north
strip, over the channel between tiles 1 and 2, drives a binary tree for each
row of tiles and the register tree of the top's own flops. The north row's
tree stands in the north strip. The south row's tree stands in the middle
strip, and its branch runs down the channel between tiles 1 and 2. The
figures are those of ``make folded-clock-report`` on the routed top, from
the ``clk`` port.

===================================  ==============  ==============  ==============  =====
Figure (ps)                          SS              TT              FF              Limit
===================================  ==============  ==============  ==============  =====
Tile clock pins                      139.8 to 157.3  97.6 to 116.2   73.9 to 92.7
Spread of the tile clock pins        17.5            18.6            18.8            20
Tile insertion, from the views       213.6           158.7           126.5
Top's registers                      305.5 to 369.5  220.9 to 273.4  172.9 to 219.1  595
Block skew                           79.4            65.3            56.4            100
===================================  ==============  ==============  ==============  =====

The south row is clocked after the north row on purpose, so that the turn
gets most of the 20 ps window. Tile 4's clock pin arrives 17.3 ps after tile
3's at SS and 18.6 ps after it at FF, and the spread of all eight pins stays
under 20 ps at every corner. The sign-off's clock check gives a latency of
349.1 ps and a port skew of 19.7 ps.

The turn from tile 3 to tile 4
------------------------------

The 224 boundary bits from tile 3 to tile 4 run east into the east column,
down past the middle strip and west into tile 4, on M4 to M7. Each bit has
one ``BUFx8`` repeater beside tile 3's pin. The turn gets what the boundary
leaves with both tiles at their budgets (see `Port budgets`_), less the OCV
between tiles 3 and 4. The delay of tile 4's clock after tile 3's adds to it.

==============================================  =========  ==================================
Share or result at SS                           Time       From
==============================================  =========  ==================================
Boundary left with both tiles at their budgets  104 ps     786 - 336 - 346 ps
Tile 4's clock pin after tile 3's               17.3 ps    ``make folded-clock-report``
OCV between tiles 3 and 4                       18 ps      as at every boundary
Budget of the turn                              103.3 ps   104 + 17.3 - 18 ps
Turn, trial route at the floorplan              85.5 ps    ``make folded-turn-trial``
Turn, routed and extracted top                  92.1 ps    ``make folded-turn-timing``
==============================================  =========  ==================================

The cost of a bit is measured against the same bit on the straight boundary
from tile 2 to tile 3, so that it includes tile 3's slower output under the
turn's load. On release 2.0's tile views the turn's bits keep +314.8 ps of
setup slack at SS, and +93.0 ps of hold slack at FF and +181.0 ps at SS
(``make folded-turn-timing``). Those views leave far more than the budgets.
Against its own budget the turn keeps 11.2 ps at SS (103.3 - 92.1 ps), and
only with the clock arrivals measured above. The flat budget check of the
hierarchy, which counts the repeater's whole path as wire (97.1 ps), leaves
24.2 ps before the OCV between the tiles and 6.2 ps after it. That margin is
what the turn leaves if you replace the tile by a version that uses more of
its budgets.
With the 20 ps spread that the budgets assume, 66 ps would remain for the
turn, and it would miss. The trial's variants are recorded in run
``folded-floorplan``.

Bumps and IR drop of the folded top
-----------------------------------

The top's drop is analysed with the bump array of `Power`_, which gives the
folded die three rows of six bumps. Your bump map must give the folded top
the same array, or its drop must be analysed again. The feed points are in
the ``[power]`` table of ``signoff/spf_fabric_folded.toml``, written by
``scripts/bump_sources.py`` for the folded die.

======  =====  ===============  ===============
Row     y      VDD at x         VSS at x
======  =====  ===============  ===============
South   29.8   10, 110, 210     60, 160, 260
Middle  129.8  60, 160, 260     10, 110, 210
North   229.8  10, 110, 210     60, 160, 260
======  =====  ===============  ===============

===============================  ======  ==============  ===============
Top, at SS                       Limit   Folded top      One-row top
===============================  ======  ==============  ===============
Power, tiles included                    119.41 mW       119.06 mW
Supply current at 0.63 V                 189.5 mA        189.0 mA
Bumps of each net                        9               10
Mean current per VDD bump                21.1 mA         18.9 mA
Static IR drop, VDD              2.35%   1.706%          1.795%
Static IR drop, VSS              2.35%   1.866%          1.965%
===============================  ======  ==============  ===============

Each bump of the folded top carries about 11% more current than on the
one-row die. The drop is worst at the output buffers, ``u_outbuf_lo`` and
``u_outbuf_hi``.

Scan and spares of the folded top
---------------------------------

The folded top has the eight chains of `Scan`_ with both ends on the west
edge. Chain i runs from ``scan_in[i]`` through the top's flops north of the
middle strip, through tiles 0 to 7 and through the top's flops south of the
middle strip to ``scan_out[i]``. Take the chain lengths and inversions from
the netlist that you receive.

The spare map ``spf_fabric_folded_spares.csv`` has the columns of
`Metal-only changes`_ but ``trial``. The change cases were tried on release
2.0's layouts only, and none was tried on the folded top. The tile is release
2.0's, and its spare map and tried cases are those of `Tried change cases`_.
A tile change also needs the folded top's hierarchy checks (``make
folded-check-hier``) with the tile's new views.

Sign-off figures of the folded top
----------------------------------

==============================  ==============  ==============
Figure                          Folded top      One-row top
==============================  ==============  ==============
Setup slack, ``func``, SS       +36.7 ps        +79.0 ps
Hold slack, ``func``, FF        +4.6 ps         +3.0 ps
Hold slack, ``func``, SS        +24.0 ps        +23.0 ps
Setup slack, ``shift``, SS      +308.5 ps       +258.7 ps
Cell area                       2,395.3 um2     2,505.2 um2
Die area                        78,228.1 um2    78,585.0 um2
DRC violations                  0               0
==============================  ==============  ==============

The folded top places 15,459 cells. Its worst setup path runs from
``m_axis_tready`` into the drain, whose registers in the south-west corner are
clocked about 50 ps before the port's reference register. The DRC figure covers the windows that
the sign-off drew.


Estimates from the memory models
================================

``fakeram_256x64`` (configuration store) and ``fakeregfile_64x64`` (input
and output buffers) have a typical Liberty only. It is read at every corner
with a derate of 10% (0.90 early, 1.10 late) on the memories' cell delays,
twice the OCV of the other cells, set in the top's constraints. The figures
below therefore rest on those models and are estimates.

* Timing of every path into or out of a memory, at every corner.
* Power of the top, and of each memory within it.
* The top's IR drop, which counts each memory at its model's power plus
  3 mW (in release 1.1 about 8.1 to 8.3 mW for a register file and 3.3 mW
  for a store, since each memory's clock runs only when it is accessed).

The memories have no layout in the kit, so the top's GDS holds them as empty
cells, which the sign-off's layout checks take as black boxes.
