Top-level static IR drop
========================

The top's whole sign-off read 2.77% of drop on VDD and 3.20% on VSS against
its 2.5% (``fabric-signoff-4``, and again in ``make-signoff-1``)::

   fail drop/VDD: 2.7746 % (at most 2.5), 17.5 mV at u_inbuf_hi.u_macro (6.34, 63.168)
   fail drop/VSS: 3.1973 % (at most 2.5), 20.1 mV at u_inbuf_lo.u_macro (6.34, 96.24)

The check counts each SRAM at its own model's power plus 3 mW, so a register
file counts 9.1 mW and a 256-word store 6.1 mW, and the six memories draw
48.7 of the 126.7 mW. The three earlier attempts (``fabric-route-and-grid``)
all widened or tightened the M8 and M9 straps. This run looked at the causes
instead.

Diagnosis
---------

``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the sign-off put the
worst nodes in the register files at the die's west edge. The memory
currents reach them laterally, mostly on the M8 straps, from bump columns
about 40 um away (``ir/VDD.current.csv``: up to 2.3 mA in one M8 segment east
of ``u_inbuf_hi``). The drop script of that sign-off was rerun in a scratch
folder on the same layout and power with other feed points. With a source on
every M9 strap of the die, the register files still dropped 0.53% to 0.59%,
and the 256-word stores 0.14% to 0.16%. About 0.5% of a register file's drop
therefore lies between M9 and its M4 pins, and the rest, about 2.2% on VDD and
2.6% on VSS, in the path from the bumps. VSS was worse because it was fed from
one row of five bumps between two rows of five VDD bumps.

Fixes
-----

Each fix is a different kind of change, judged by a partial sign-off
(``signoff run signoff/spf_fabric.toml --only power,ir`` with its own
``--out``) with the tile's power counted from its own sign-off.

a. Feed model. The bumps are one regular array in which VDD and VSS
   alternate every 50 um along each row, with rows 100 um apart and each row
   starting with the other net. Each net keeps one bump in 10,000 um2, the
   density assumed before, and the die holds 10 of each. The first bump (VDD)
   stands at 10.0, 29.8 um. On the old floorplan this alone gave 2.79% and
   2.96%, because the memories stood at the die's edges and the middle of
   the west stack lay 33 um off both bump rows.
b. Floorplan. The memories were moved onto the bump rows. Each west row holds
   a configuration store and an input buffer back to back, halfway between
   the VDD bump at x = 10 um and the VSS bump at x = 60 um, with the input
   logic west of them and the feeder east, as the data flows. The output
   buffer stands under the bump column at x = 460 um, between tile 7 and the
   drain. The outline, the tiles and the pins stay where they were. At
   placement the top met setup at SS by +77.9 ps. Global routing overflowed
   14,009 tracks in its first routes (2,758 before the move), mostly around
   the west pairs, and ended without overflow after six extra iterations.
   Detailed routing ended with no violation, and the first routed layout read
   +105.3 ps of setup at SS and +8.7 ps of hold at FF.
c. Memory supply path. Over each memory the M5 straps now cross the M4 supply
   pins every 0.54 um instead of 1.08 um, and the M6 straps are 0.544 um wide
   every 1.35 um instead of 0.288 um every 2.7 um. Denser M7 straps over the
   memories gained 0.01% more in the scratch run and were left out.

The register-file gating of the fourth kind of fix was not needed.

Results
-------

===========================================  =======  =======  ===========================
Layout and feed                              VDD      VSS      Worst node
===========================================  =======  =======  ===========================
Before (``make-signoff-1``)                  2.77%    3.20%    ``u_inbuf_hi``, ``u_inbuf_lo``
a: bump array only                           2.79%    2.96%    ``u_inbuf_lo``, ``u_outbuf_lo``
a and b: memories on the bump rows           2.08%    2.30%    ``u_outbuf_hi``, ``u_outbuf_lo``
a, b and c: denser memory straps             1.88%    2.05%    ``u_outbuf_hi``, ``u_outbuf_lo``
===========================================  =======  =======  ===========================

All four runs counted 126.6 to 126.9 mW, the tiles at 8.52 mW each from the
tile's own sign-off. The worst nodes are now the two output-buffer register
files. Each stands under a bump of one net, and the nearest bump of the other
net is 50 um west, over tile 7. The west pairs stay at or under 1.6% on both
nets, and the tiles under 0.91%.

Moving the memories changed the clock tree. The register tree came out
shorter, and the tile tree's second delay buffer then left the registers
36 ps ahead of the tiles after routing, which the top's clock report failed
(``top registers and memories -35.9 ps from the tile pins plus insertion at
ss, over 20 ps``). The routed register tree is 20 to 30 ps earlier than its
estimate at the tree stage while the tile pins move by a few ps, so the tile
tree now gets no buffer that would leave the registers ahead of the tiles.
With one buffer the report passes (37.6 ps of block skew at SS). Setup at SS
fell from +129.0 to +57.7 ps, on the path from ``m_axis_tready`` into the
drain's stage count, and hold at FF reads +8.1 ps.

Not checked here: the drop at 3 mW per SRAM alone, and any bump map other
than this array. The memories have a typical model only, so these figures are
estimates.
