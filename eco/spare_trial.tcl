# Metal-only change on the routed database

source flow/common/setup.tcl
source $flow_dir/setup.tcl
source eco/spare_eco.tcl
set ::clock_tree_built 1

read_db $::env(TRIAL_START)
read_constraints
set_layer_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set name $::env(TRIAL_NAME)

# Wire the spares
set routed [expr {$::env(TRIAL_ROUTE) eq "1"}]
if {$routed} {
  global_route -start_incremental
}
source $::env(TRIAL_WIRING)
eco_check

# List the touched nets and the spares taken, for the timing of the change
set listing [open $build_dir/${name}_nets.txt w]
puts $listing "nets [lsort -unique $::eco_touched]"
puts $listing "spares [lsort $::eco_spares_taken]"
close $listing

# Write the wired netlist without routes, for the logic checks
if {!$routed} {
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
  puts "saved wired netlist $name in $build_dir"
  exit
}

# Route the touched nets again. Their old wires go, so that a net that lost
# a pin keeps no dangling branch.
foreach net_name [lsort -unique $::eco_touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/${name}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $build_dir/${name}_antenna.rpt

# Save before extraction, which drops the router's patches
save_stage $name

# Time the extracted layout
load_extraction $name
report_corner_timing $name
report_stage_timing $name
