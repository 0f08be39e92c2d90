# Fabric top level macro placement

source flow/common/setup.tcl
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

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Read the outline that the floorplan derived
set outline [dict create]
set input [open $build_dir/2_1_floorplan_outline.rpt]
foreach line [split [read $input] "\n"] {
  if {[llength $line] > 1} {
    dict set outline [lindex $line 0] [lrange $line 1 end]
  }
}
close $input
lassign [dict get $outline tile_um] tile_width tile_height
set tile_x0 [dict get $outline tile_x0_um]
set tile_y [dict get $outline tile_y_um]
set tile_pitch [dict get $outline tile_pitch_um]

# Find macros by master, in name order
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-24s %-4s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Place the tiles in one row, all at R0, so that every east pin faces its
# neighbour's west twin across a straight wire
set tile_names [macros_of spf_stripe u_stripe*]
set index 0
foreach name $tile_names {
  place_fixed $name [expr {$tile_x0 + $index * $tile_pitch}] $tile_y R0
  incr index
}

# Stack the west memories against the west core edge, mirrored so that their
# pin edge faces the input logic and tile 0. The configuration store takes the
# ends and the input buffer the middle, where the stream enters.
lassign [master_size fakeram_256x64] store_width store_height
lassign [master_size fakeregfile_64x64] buffer_width buffer_height
set store_hi [macros_of fakeram_256x64 u_cfgstore_hi*]
set store_lo [macros_of fakeram_256x64 u_cfgstore_lo*]
set inbuf_hi [macros_of fakeregfile_64x64 u_inbuf_hi*]
set inbuf_lo [macros_of fakeregfile_64x64 u_inbuf_lo*]

set store_hi_y [snap_nearest $core_y0 $sram_grid_y]
set store_lo_y [snap_down [expr {$core_y1 - $store_height}] $sram_grid_y]
set west_gap [expr {($store_lo_y - $store_hi_y - $store_height - 2 * $buffer_height) / 3.0}]
set inbuf_hi_y [snap_nearest [expr {$store_hi_y + $store_height + $west_gap}] $sram_grid_y]
set inbuf_lo_y [snap_nearest [expr {$inbuf_hi_y + $buffer_height + $west_gap}] $sram_grid_y]
place_fixed $store_hi $core_x0 $store_hi_y MY
place_fixed $inbuf_hi $core_x0 $inbuf_hi_y MY
place_fixed $inbuf_lo $core_x0 $inbuf_lo_y MY
place_fixed $store_lo $core_x0 $store_lo_y MY

# Keep the placer out of the dead-end channels between the stacked memories,
# whose mouths the port wires need
set channel_x1 [expr {$core_x0 + min($store_width, $buffer_width)}]
foreach {lower upper} [list $store_hi $inbuf_hi $inbuf_hi $inbuf_lo $inbuf_lo $store_lo] {
  set bottom [expr {[[[$block_db findInst $lower] getBBox] yMax] / double($dbu)}]
  set top [expr {[[[$block_db findInst $upper] getBBox] yMin] / double($dbu)}]
  create_blockage -region [list $core_x0 $bottom $channel_x1 $top] -soft
}

# Set the output buffer against the east core edge at R0, its pins facing
# tile 7, each half beside the lanes that it holds (lanes 0 to 3 north)
set outbuf_x [snap_down [expr {$core_x1 - $buffer_width}] $tile_grid_x]
set outbuf_lo [macros_of fakeregfile_64x64 u_outbuf_lo*]
set outbuf_hi [macros_of fakeregfile_64x64 u_outbuf_hi*]
place_fixed $outbuf_lo $outbuf_x [snap_nearest [expr {$tile_y + 0.75 * $tile_height - $buffer_height / 2}] $sram_grid_y] R0
place_fixed $outbuf_hi $outbuf_x [snap_nearest [expr {$tile_y + 0.25 * $tile_height - $buffer_height / 2}] $sram_grid_y] R0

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
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
lassign $keepout_dbu kx0 ky0 kx1 ky1
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($kx0 - $row_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block_db ${name}_west $site $row_x $row_y $orient $direction $west_sites $step
  }
  set east_start [expr {$row_x + int(ceil(($kx1 - $row_x) / double($step))) * $step}]
  set east_sites [expr {$sites - ($east_start - $row_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block_db ${name}_east $site $east_start $row_y $orient $direction $east_sites $step
  }
}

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
