Top-level routing and power grid
================================

The top was routed from the clock tree stage (``fabric-clock-tree``) with
``make fabric-final`` on 6 threads: global routing with a quarter of each
layer's tracks kept back, repair on the global routes, detailed routing on M2
to M7, fill, and extraction. Each run from the power grid to the final
database took between one and two minutes.

Routing
-------

Global routing ended without overflow (41 tracks after the first rip-up, 0
after four extra iterations), with M4 the fullest layer at 9.5% of its
resources. Repair on the global routes added 763 buffers for slew and load and
a few hold buffers, 2,061 cells in all from the clock tree stage.

The first detailed route left 30 violations after six rounds, all of them
``Metal Spacing`` between the VDD and VSS straps of the M8 and M9 mesh (7 on
M8, 23 on M9), such as::

   violation type: Metal Spacing
   	srcs: net:VDD net:VSS
   	bbox = (8.3600, 2.1510) - (8.7600, 157.4190) on Layer M9

The mesh had 1.6 um straps 0.4 um apart, and the kit's spacing table asks
1.0 um between wires of 1 um and wider over a parallel run of 1.8 um. With the
straps 1.0 um apart the router's checker reported 0 violations after detailed
routing and 0 again on the filled layout.

Power grid
----------

The first partial sign-off (``--only timing,layout``) passed timing, routing,
grid and power but failed the drop: 16.1% on VDD and 23.0% on VSS at
``u_inbuf_lo.u_macro``, against the top's 2.5%. The sources were the M9
straps under bumps at a 100 um pitch, VSS columns half a pitch east of the
VDD columns. The drop lies in the west and east columns, because the six
memories draw 48.7 of the 58.4 mW of that run (each register file 9.1 mW,
its Liberty power plus the 3 mW that the limits add) at the die's edges, 40 to
95 um from the nearest bump column. The middle of the die dropped under 2 mV.

The sign-off's own drop script was then rerun on each new grid, with the same
per-instance power, in a scratch folder. Fed at every M9 strap, the memories
still dropped 1.49%, so the path from M9 down to the memories' M4 pins was
made denser too. Percentages of 630 mV, where arrangement A has the VSS bumps
half a pitch east of VDD and arrangement B has both nets in the same columns,
46 um inside each die edge, with VSS in the row between the two VDD rows:

=============================================================  ======  ==========  ==========
Grid                                                           VDD     VSS (A)     VSS (B)
=============================================================  ======  ==========  ==========
M8 and M9 straps 1.6 um at a 21.6 um pitch (sign-off run)      16.09   22.99       not run
M8 and M9 straps 2.0 um at a 6.0 um pitch                      3.96    6.07        4.13
and memory straps twice as dense (M5 1.08, M6 2.7, M7 2.16)    2.97    5.26        3.37
and M5 and M6 straps twice as wide and dense (2.7 um)          2.67    4.64        2.94
and M7 straps 1.056 um wide (dropped: 126-line DRC report)     2.55    4.54        2.87
=============================================================  ======  ==========  ==========

The fourth row is the grid of the layout, with arrangement B in
``signoff/spf_fabric.toml``. The whole sign-off, which also counts each
tile's 8.52 mW from its own run, reads 2.77% on VDD and 3.20% on VSS
(``fabric-signoff-1``). M7 straps at half the pitch gained 0.12% more, and
were left out. The drop stays open: the M8 and M9 straps are already at the
kit's widest, and the rest would need the memories moved under the bump
columns or the SoC's bump map.

GDS
---

``scripts/gds_merge.py`` stops on the memories, which have no layout in the
kit (``gds_merge: FAIL: 2 cells have no layout: fakeram_256x64
fakeregfile_64x64``). The GDS of these runs was written by a scratch copy of
it that keeps cells named in ``GDS_ALLOW_EMPTY`` as empty cells, which is
what ``flow/spf_fabric/block.mk`` passes. A first copy that also folded the
``NAME$1`` cells of the tile's GDS into the top's cells of the same name broke
the tile's vias, and sign-off's LVS found ``spf_stripe is not drawn as in its
library``; without the folding the tile's cell matches its own GDS on every
layer.

Results
-------

Slacks in ps on extracted wires, with ``scan_en`` free (the functional mode
reads the same), areas without the tiles and memories:

=====================  ========  =======  =======  =========  ===  ======  ==========
Layout                 SS setup  SS hold  FF hold  Overflow   DRC  Cells   Area (um2)
=====================  ========  =======  =======  =========  ===  ======  ==========
First route            +137.8    +29.5    +8.1     0          30   18,265  2,641.7
Mesh spacing 1 um      +137.4    +29.5    +8.2     0          0    18,265  2,641.7
Final grid             +129.0    +27.9    +8.4     0          0    18,127  2,634.2
=====================  ========  =======  =======  =========  ===  ======  ==========

TNS is 0 at both corners throughout. The routed layout picture is
``build/spf_fabric/6_final.png`` (``make fabric-final``), drawn at 0.2 um a
pixel with the supply nets and fill hidden.
