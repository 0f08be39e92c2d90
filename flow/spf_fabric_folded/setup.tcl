# Folded fabric top level settings
#
# The folded top is the one-row top's design in another outline: the same
# netlist, constraints, clock and repair settings, with the tiles in two rows
# of four, the north row at R0 from west to east and the south row at MY from
# east to west, and both streams on the west edge. Only what the outline
# changes is set here.

source flow/spf_fabric/setup.tcl

# The folded level is built as spf_fabric, from the one-row top's synthesized
# netlist, and handed off as spf_fabric_folded
set design_module spf_fabric
set handoff_cell spf_fabric_folded

# Outline: two rows of four tiles at the one-row pitch, a middle strip between
# them and strips south and north, each a whole number of tile grid steps, the
# turn column east of the rows and the west column. The width is that of
# release 2.1, which the 52% rule gave then, and is kept, so that the LEF, the
# pins and the bump array stay.
set die_width 268.272
set tile_rows 2
set tiles_per_row 4
set south_strip 28.08
set middle_strip 17.28
set north_strip 17.28
set turn_column 15.0

# A mirrored tile puts its north pins off the vertical pin layer's tracks,
# because the tile's width is not a whole number of that layer's pitch. The
# floorplan moves the south row by the smallest shift that brings them back.
set mirrored_pin_layer M5

# The memories stand on the bump rows, at most two on one row's stretch of
# the west column: the configuration store and input buffer of each half on
# the upper two rows, beside tile 0, and both output buffers on the lowest,
# beside tile 7. Each row's pair stands halfway between its first two bumps.
set memory_rows {
  2 {fakeram_256x64 u_cfgstore_hi* R0 fakeregfile_64x64 u_inbuf_hi* MY}
  1 {fakeram_256x64 u_cfgstore_lo* R0 fakeregfile_64x64 u_inbuf_lo* MY}
  0 {fakeregfile_64x64 u_outbuf_hi* MY fakeregfile_64x64 u_outbuf_lo* MY}
}
# Routing room between two memories that face the same way
set memory_pair_gap 6.48

# Pins
set pin_file pins/spf_fabric_folded.pins

# Scan: the top's flops north of the middle strip lead each chain into tile
# 0, the others follow it out of tile 7, so that both ends meet the west edge
proc scan_leads {x y} {
  return [expr {$y > [folded_middle_line]}]
}

# Height of the middle strip's centre line in database units, from the tiles
proc folded_middle_line {} {
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "spf_stripe"} {
      set box [$inst getBBox]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set ys [lsort -integer -unique $ys]
  if {[llength $ys] != 4} {
    error "folded: tiles in [expr {[llength $ys] / 2}] rows, not two"
  }
  return [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
}

# Clock: a tree for each row of tiles from one root in the north strip, the
# south row's branch running down the channel between the middle tiles
set tile_tree_buffer_south_offset 2.16

# The turn: a repeater beside each of tile 3's pins in the east column, and
# the nets kept off M2 and M3, whose resistance doubled the turn's delay in
# the trial route
set turn_repeater BUFx8_ASAP7_75t_L
set turn_layers M4-M7

# Placement starts from the turn's repeaters
set place_start 2_5_turn

# Clock the south row's tiles this much later than the north row's, in ps, to
# give the turn from tile 3 to tile 4 part of the 20 ps window of tile pins.
# The rows are trimmed by the size of the north row's first buffer, then by
# small buffers, since one BUFx2 moved them 15 ps.
set tile_row_offset 15.0
set tile_row_trim_cells {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tile_row_delay_buffer BUFx2_ASAP7_75t_L

# Tap each memory's clock gate where the tree runs 100 ps ahead of the
# nearest leaf, in ps at SS. Three levels above a shallow leaf stood 170 ps
# ahead of the registers, because the tree's leaves stand at unequal depths
# here. A lead of 60 ps, less the gate's own delay, clocked the output
# buffer's memories about 20 ps after the registers that write them at FF,
# and their write data took about 400 hold cells against the memories' 50 ps
# hold; at 100 ps they take about 200 and the block skew is 96.2 ps at SS.
set memory_tap_lead 100.0

# Repair hold at the top's registers that receive tile 7's outputs as if the
# tile gave no more than its hold budget. The repair otherwise leaves alone
# any end that tile 7's own output hold keeps above the margin, and the
# output buffer's capture registers, clocked late in the south-west corner,
# then give less than the top's share: one of them gave -25.8 ps at FF and
# -37.8 ps at SS against the -24 and -22 ps that the budget leaves. The
# repair sees the paths from tile 7 into those registers with 20 ps more
# hold uncertainty.
lappend hold_receivers {boundary_receive_clock_pins u_stripe7} 20
