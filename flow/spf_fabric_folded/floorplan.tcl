# Folded fabric top level outline

source flow/common/setup.tcl
source flow/common/scan.tcl
source $flow_dir/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $design_module
read_constraints
set_layer_parasitics

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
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
if {$tiles != $tile_rows * $tiles_per_row} {
  error "floorplan: $tiles tiles for $tile_rows rows of $tiles_per_row"
}
set scan_area [scan_swap_area_increase]
set filled [expr {$macro_area + $cell_area + $scan_area}]

# The one-row pitch, on the tile grid
set tile_pitch [snap_up [expr {$tile_width + $channel_width}] $tile_grid_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $channel_width_max} {
  error "floorplan: channel of $channel um is over $channel_width_max um"
}
set row_width [expr {($tiles_per_row - 1) * $tile_pitch + $tile_width}]

# Heights: every strip and both rows are whole tile grid steps, so that each
# tile's origin stays on the grid and the die is whole cell rows
foreach strip {south_strip middle_strip north_strip} {
  if {abs([set $strip] / $tile_grid_y - round([set $strip] / $tile_grid_y)) > 1e-6} {
    error "floorplan: $strip of [set $strip] um is not a whole number of $tile_grid_y um"
  }
}
set south_y $south_strip
set north_y [expr {$south_y + $tile_height + $middle_strip}]
set die_height [expr {$north_y + $tile_height + $north_strip}]
set core_height [expr {$die_height - 2 * $core_margin}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6} {
  error "floorplan: core height $core_height um is not whole rows of $row_height um"
}

# Width: the outline's own, then the turn column east of the rows and the
# west column from what is left
set core_width [expr {$die_width - 2 * $core_margin}]
set west [snap_down [expr {$die_width - $row_width - $turn_column}] $tile_grid_x]
set east [expr {$die_width - $west - $row_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The south row's shift that puts every north pin of a mirrored tile on the
# top's track: the pins' offset from the tile's west edge is mirrored, and the
# shift is the smallest that brings it back onto the track pattern
set layer [[ord::get_db_tech] findLayer $mirrored_pin_layer]
set grid [$block_db findTrackGrid $layer]
set track_x [lsort -integer [$grid getGridX]]
set track_origin [lindex $track_x 0]
set track_pitch [expr {[lindex $track_x 1] - $track_origin}]
set pin_x ""
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
    if {$pin_x ne ""} {
      break
    }
  }
  if {$pin_x ne ""} {
    break
  }
}
if {$pin_x eq ""} {
  error "floorplan: the tile has no pin on $mirrored_pin_layer"
}
set west_dbu [expr {round($west * $dbu)}]
set mirrored_phase [expr {($west_dbu + [$tile_master getWidth] - $pin_x - $track_origin) % $track_pitch}]
set mirror_shift [expr {$mirrored_phase > $track_pitch / 2 ? $track_pitch - $mirrored_phase : -$mirrored_phase}]

# Record the outline for the later stages and the run record
set core_area [expr {$core_width * $core_height}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set outline [open $build_dir/2_1_floorplan_outline.rpt w]
puts $outline "tile_um [format %.3f $tile_width] [format %.3f $tile_height]"
puts $outline "tiles $tiles"
puts $outline "tile_rows $tile_rows"
puts $outline "tile_x0_um [format %.3f $west]"
puts $outline "tile_y_um [format %.3f $south_y]"
puts $outline "north_row_y_um [format %.3f $north_y]"
puts $outline "south_row_y_um [format %.3f $south_y]"
puts $outline "mirror_shift_um [format %.3f [expr {$mirror_shift / double($dbu)}]]"
puts $outline "tile_pitch_um [format %.3f $tile_pitch]"
puts $outline "channel_um [format %.3f $channel]"
puts $outline "row_width_um [format %.3f $row_width]"
puts $outline "west_column_um [format %.3f $west]"
puts $outline "east_column_um [format %.3f $east]"
puts $outline "south_strip_um [format %.3f $south_strip]"
puts $outline "middle_strip_um [format %.3f $middle_strip]"
puts $outline "north_strip_um [format %.3f $north_strip]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "die_area_um2 [format %.1f [expr {$die_width * $die_height}]]"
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
puts "floorplan: rows at [format %.2f $south_y] and [format %.2f $north_y] um, strips [format %.2f $south_strip] south, [format %.2f $middle_strip] between, [format %.2f $north_strip] north"
puts "floorplan: columns [format %.3f $west] um west and [format %.3f $east] um east, south row shifted by [format %.3f [expr {$mirror_shift / double($dbu)}]] um"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, [format %.1f [expr {$die_width * $die_height}]] um2, utilization [format %.1f [expr {100.0 * $filled / $core_area}]]% with scan"

# Swap the flops for scan flops
scan_swap_flops $scan_enable_port

save_stage 2_1_floorplan
