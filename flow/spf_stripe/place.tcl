# Stripe tile placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source $flow_dir/setup.tcl
load_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place once without timing, so that the chains can follow the flops' places
global_placement -density $place_density

# Stitch one chain for each lane band, in equal shares from north to south
set flops {}
foreach inst [scan_flops] {
  lappend flops [list [lindex [$inst getLocation] 1] $inst]
}
set flops [lmap entry [lsort -integer -decreasing -index 0 $flops] {lindex $entry 1}]
set share [expr {int(ceil([llength $flops] / double($lanes)))}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set chain [lrange $flops [expr {$lane * $share}] [expr {($lane + 1) * $share - 1}]]
  set chain [scan_serpentine $chain [expr {int($scan_column_width * $dbu)}]]
  scan_stitch_chain "scan_in\[$lane\]" "scan_out\[$lane\]" $chain $scan_buffer
}
scan_remove_dangling

# Buffer the ports, so that the neighbours see one small pin load and one driver
buffer_ports

# Place again for timing, from the start
global_placement -timing_driven -density $place_density

# Repair slew, load and setup on estimated wires
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize, and connect the supplies of the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_design_area
report_stage_timing 3_place
report_stage_cells 3_place
save_stage 3_place
