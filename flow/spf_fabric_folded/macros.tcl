# Folded fabric top level macro placement

source flow/common/setup.tcl
source flow/common/macros.tcl
source $flow_dir/setup.tcl
load_stage 2_1_floorplan

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

# Read the outline that the floorplan derived
set outline [read_outline $build_dir/2_1_floorplan_outline.rpt]
lassign [dict get $outline tile_um] tile_width tile_height
set tile_x0 [dict get $outline tile_x0_um]
set north_y [dict get $outline north_row_y_um]
set south_y [dict get $outline south_row_y_um]
set mirror_shift [dict get $outline mirror_shift_um]
set tile_pitch [dict get $outline tile_pitch_um]

# Tiles 0 to 3 in the north row at R0 from west to east; tiles 4 to 7 in the
# south row at MY from east to west, tile 4 under tile 3, moved by the shift
# that puts their north pins on track. MY keeps every west and east pin at
# its height, so each boundary in a row is a straight wire and the boundary
# from tile 3 to tile 4 turns through the east column.
set tile_names [macros_of spf_stripe u_stripe*]
if {[llength $tile_names] != $tile_rows * $tiles_per_row} {
  error "macros: [llength $tile_names] tiles for $tile_rows rows of $tiles_per_row"
}
set index 0
foreach name $tile_names {
  if {$index < $tiles_per_row} {
    place_fixed $name [expr {$tile_x0 + $index * $tile_pitch}] $north_y R0
  } else {
    set column [expr {2 * $tiles_per_row - 1 - $index}]
    place_fixed $name [expr {$tile_x0 + $column * $tile_pitch + $mirror_shift}] $south_y MY
  }
  incr index
}

# Keep the channels between neighbours in a row plain
cut_channels $tile_names

# Memories on the bump rows, each row's pair centred between the row's first
# two bumps, the second memory east of the first
set bump_ys {}
for {set row 0} {$bump_y0 + $row * $bump_row_pitch < $core_y1} {incr row} {
  lappend bump_ys [expr {$bump_y0 + $row * $bump_row_pitch}]
}
set pair_centre [expr {$bump_x0 + $bump_pitch / 2}]
foreach {row pair} $memory_rows {
  if {$row >= [llength $bump_ys]} {
    error "macros: the die has no bump row $row"
  }
  set row_y [lindex $bump_ys $row]
  lassign $pair first_master first_pattern first_orient second_master second_pattern second_orient
  lassign [master_size $first_master] first_width first_height
  lassign [master_size $second_master] second_width second_height
  set gap [expr {$first_orient eq $second_orient ? $memory_pair_gap : 2 * $macro_halo}]
  set first_x [snap_nearest [expr {$pair_centre - ($first_width + $gap + $second_width) / 2}] $tile_grid_x]
  set second_x [expr {$first_x + $first_width + $gap}]
  place_fixed [macros_of $first_master $first_pattern] $first_x \
    [snap_nearest [expr {$row_y - $first_height / 2}] $sram_grid_y] $first_orient
  place_fixed [macros_of $second_master $second_pattern] $second_x \
    [snap_nearest [expr {$row_y - $second_height / 2}] $sram_grid_y] $second_orient
  # Keep cells out of the gap between the backs of a pair that stand back to back
  if {$first_orient ne $second_orient} {
    set box [[$block_db findInst [macros_of $second_master $second_pattern]] getBBox]
    create_blockage -region [list [expr {$first_x + $first_width}] [expr {[$box yMin] / double($dbu)}] \
      $second_x [expr {[$box yMax] / double($dbu)}]]
  }
}

# Reserve the monitor keep-out on the south edge, its west edge east of the
# die's centre line: no cells and no routing on the lower layers
set keepout_x0 [expr {$die_width / 2 + $keepout_offset}]
set keepout_box [list $keepout_x0 0 [expr {$keepout_x0 + $keepout_size}] $keepout_size]
create_blockage -region $keepout_box
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block_db $layer {*}[lmap value $keepout_box {um $value}]
}
puts "macros: keep-out at [format {%.3f %.3f %.3f %.3f} {*}$keepout_box] on $keepout_layers, [cut_rows $keepout_box] rows cut"

# Fence each tile's control chain group over the middle half of the tile, on
# the side of its north pins: the north strip for the north row, the middle
# strip for the south row. The credit stages stay free, since the credit
# return runs inside the west column.
set index 0
foreach name $tile_names {
  set box [[$block_db findInst $name] getBBox]
  set x0 [snap_down [expr {[$box xMin] / double($dbu) + $tile_width / 4}] $tile_grid_x]
  set x1 [snap_down [expr {[$box xMin] / double($dbu) + 3 * $tile_width / 4}] $tile_grid_x]
  set y0 [expr {[$box yMax] / double($dbu) + $group_margin}]
  set y1 [expr {$index < $tiles_per_row ? $core_y1 : $north_y - $group_margin}]
  set region [odb::dbRegion_create $block_db tile${index}_controls]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {um $value}]
  set group [odb::dbGroup_create $region tile${index}_controls]
  set members 0
  foreach inst [$block_db getInsts] {
    if {[string match "u_ctl_chain${index}.*" [$inst getName]]} {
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
