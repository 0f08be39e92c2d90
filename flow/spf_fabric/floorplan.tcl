# Fabric top level outline

source flow/common/setup.tcl
source flow/common/scan.tcl
source $flow_dir/setup.tcl
load_netlist $build_dir/1_synth.v

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Measure the tile from its abstract, and the macros and cells of the netlist
set tile_master [[ord::get_db] findMaster spf_stripe]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tiles 0
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "spf_stripe"} {
      incr tiles
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set scan_area [scan_swap_area_increase]

# Set the tile pitch on the tile grid, so that every channel has the same width
set tile_pitch [snap_up [expr {$tile_width + $channel_width}] $tile_grid_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $channel_width_max} {
  error "floorplan: channel of $channel um is over $channel_width_max um"
}
set row_width [expr {($tiles - 1) * $tile_pitch + $tile_width}]

# Stand the row on the south strip and leave the north strip above it
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tile_y [snap_up $south_strip $tile_grid_y]
set rows [expr {int(ceil(($tile_y + $tile_height + $north_strip - 2 * $core_margin) / $row_height - 1e-6))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Take the width and the west column of the released outline
set west $west_column
set east [expr {$die_width - $west - $row_width}]
set core_width [expr {$die_width - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Record the outline for the placement stages and the run record
set core_area [expr {$core_width * $core_height}]
set filled [expr {$macro_area + $cell_area + $scan_area}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set outline [open $build_dir/2_1_floorplan_outline.rpt w]
puts $outline "tile_um [format %.3f $tile_width] [format %.3f $tile_height]"
puts $outline "tiles $tiles"
puts $outline "tile_x0_um [format %.3f $west]"
puts $outline "tile_y_um [format %.3f $tile_y]"
puts $outline "tile_pitch_um [format %.3f $tile_pitch]"
puts $outline "channel_um [format %.3f $channel]"
puts $outline "row_width_um [format %.3f $row_width]"
puts $outline "west_column_um [format %.3f $west]"
puts $outline "east_column_um [format %.3f $east]"
puts $outline "south_strip_um [format %.3f $tile_y]"
puts $outline "north_strip_um [format %.3f [expr {$die_height - $tile_y - $tile_height}]]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $outline "rows $rows"
puts $outline "cells $cell_count"
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "scan_area_um2 [format %.1f $scan_area]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "utilization [format %.3f [expr {$filled / $core_area}]]"
puts $outline "cell_density_outside_macros [format %.3f [expr {($cell_area + $scan_area) / ($core_area - $macro_area - $keepout_area)}]]"
close $outline
puts "floorplan: tile [format %.3f $tile_width] x [format %.3f $tile_height] um, pitch [format %.3f $tile_pitch] um, channel [format %.3f $channel] um"
puts "floorplan: columns [format %.3f $west] um west and [format %.3f $east] um east, strips [format %.2f $tile_y] um south and [format %.2f [expr {$die_height - $tile_y - $tile_height}]] um north"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, utilization [format %.1f [expr {100.0 * $filled / $core_area}]]% with scan"

# Swap the flops for scan flops
scan_swap_flops $scan_enable_port

save_stage 2_1_floorplan
