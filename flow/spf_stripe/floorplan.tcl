# Stripe tile floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
source $flow_dir/setup.tcl
load_netlist $build_dir/1_synth.v

# Count the cells, with the area that scan flops will add
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cell_count
}
set scan_area [scan_swap_area_increase]

# Take the core of the released outline, which the LEF and the pin order
# files are made for
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline [open $build_dir/2_floorplan_outline.rpt w]
puts $outline "cells $cell_count"
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "scan_area_um2 [format %.1f $scan_area]"
puts $outline "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "rows $rows"
puts $outline "utilization [format %.3f [expr {($cell_area + $scan_area) / ($core_width * $core_height)}]]"
close $outline
puts "floorplan: $cell_count cells of [format %.1f $cell_area] um2, scan adds [format %.1f $scan_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, $rows rows"

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Build the power grid, then the pins between its straps
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# Swap the flops for scan flops, and connect their supplies
scan_swap_flops $scan_enable_port
global_connect

save_stage 2_floorplan
