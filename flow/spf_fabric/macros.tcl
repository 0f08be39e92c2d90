# Fabric top level macro placement

source flow/common/setup.tcl
source flow/common/macros.tcl
source $flow_dir/setup.tcl
load_stage 2_1_floorplan

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

# Read the outline that the floorplan derived
set outline [read_outline $build_dir/2_1_floorplan_outline.rpt]
lassign [dict get $outline tile_um] tile_width tile_height
set tile_x0 [dict get $outline tile_x0_um]
set tile_y [dict get $outline tile_y_um]
set tile_pitch [dict get $outline tile_pitch_um]

# Place the tiles in one row, all at R0, so that every east pin faces its
# neighbour's west twin across a straight wire
set tile_names [macros_of spf_stripe u_stripe*]
set index 0
foreach name $tile_names {
  place_fixed $name [expr {$tile_x0 + $index * $tile_pitch}] $tile_y R0
  incr index
}

# Keep the channels between neighbours plain, as the specification's
# floorplan asks
cut_channels $tile_names

# Set the memories between the SoC's bumps, since each one draws as much
# current as a few thousand cells. Each west pair stands back to back on a
# bump row, halfway between a VDD and a VSS bump: the configuration store
# faces the input logic and the input buffer faces the feeder and tile 0.
# The south pair holds the high half of the row (lanes 4 to 7).
lassign [master_size fakeram_256x64] store_width store_height
lassign [master_size fakeregfile_64x64] buffer_width buffer_height
set pair_gap [expr {2 * $macro_halo}]
set pair_width [expr {$store_width + $pair_gap + $buffer_width}]
set pair_x [snap_nearest [expr {$bump_x0 + $bump_pitch / 2 - $pair_width / 2}] $tile_grid_x]
set buffer_x [expr {$pair_x + $store_width + $pair_gap}]
foreach half {hi lo} row_y [list $bump_y0 [expr {$bump_y0 + $bump_row_pitch}]] {
  place_fixed [macros_of fakeram_256x64 u_cfgstore_${half}*] $pair_x \
    [snap_nearest [expr {$row_y - $store_height / 2}] $sram_grid_y] R0
  place_fixed [macros_of fakeregfile_64x64 u_inbuf_${half}*] $buffer_x \
    [snap_nearest [expr {$row_y - $buffer_height / 2}] $sram_grid_y] MY
}

# Keep cells out of the gap between the backs of each pair
foreach half {hi lo} {
  set box [[$block_db findInst [macros_of fakeregfile_64x64 u_inbuf_${half}*]] getBBox]
  create_blockage -region [list [expr {$pair_x + $store_width}] [expr {[$box yMin] / double($dbu)}] \
    $buffer_x [expr {[$box yMax] / double($dbu)}]]
}

# Set the output buffer under the last bump column, between tile 7 and the
# drain, its pins facing tile 7 and each half on the bump row beside the
# lanes that it holds (lanes 0 to 3 north)
set east_column_x [expr {$bump_x0 + $bump_pitch * floor(($core_x1 - $bump_x0 - $buffer_width / 2) / $bump_pitch)}]
set outbuf_x [snap_nearest [expr {$east_column_x - $buffer_width / 2}] $tile_grid_x]
foreach half {hi lo} row_y [list $bump_y0 [expr {$bump_y0 + $bump_row_pitch}]] {
  place_fixed [macros_of fakeregfile_64x64 u_outbuf_${half}*] $outbuf_x \
    [snap_nearest [expr {$row_y - $buffer_height / 2}] $sram_grid_y] R0
}

# Reserve the monitor keep-out on the south edge, its west edge east of the
# die's centre line: no cells and no routing on the lower layers
set keepout_x0 [expr {$die_width / 2 + $keepout_offset}]
set keepout_box [list $keepout_x0 0 [expr {$keepout_x0 + $keepout_size}] $keepout_size]
create_blockage -region $keepout_box
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block_db $layer {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
}
puts "macros: keep-out at [format {%.3f %.3f %.3f %.3f} {*}$keepout_box] on $keepout_layers"

# Cut the rows around the keep-out, so that no tap or filler lands in it
puts "macros: [cut_rows $keepout_box] rows cut around the keep-out"

# Fence each tile's control chain group and credit stage in the north strip,
# over the middle half of the tile, where its north pins are
set index 0
foreach name $tile_names {
  set box [[$block_db findInst $name] getBBox]
  set x0 [snap_down [expr {[$box xMin] / double($dbu) + $tile_width / 4}] $tile_grid_x]
  set x1 [snap_down [expr {[$box xMin] / double($dbu) + 3 * $tile_width / 4}] $tile_grid_x]
  set y0 [expr {[$box yMax] / double($dbu) + $group_margin}]
  set region [odb::dbRegion_create $block_db tile${index}_controls]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $core_y1] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region tile${index}_controls]
  set members 0
  foreach inst [$block_db getInsts] {
    if {[string match "u_ctl_chain${index}.*" [$inst getName]] || [string match "u_credit_return${index}.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "macros: fence tile${index}_controls holds $members cells"
  incr index
}

# Cut the rows around the macros and insert taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_macros
