# Fabric top level routing

source flow/common/setup.tcl
source $flow_dir/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route globally and write the congestion map
global_route -verbose -congestion_report_file $build_dir/5_route_congestion.rpt

# Repair setup and hold on the global routes, and route the changes again
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing 5_2_global_route_repaired
check_antennas

# Route in detail
detailed_route -output_drc $build_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $build_dir/5_route_antenna.rpt

report_stage_cells 5_route
save_stage 5_route

# Time the extracted routes in each sign-off mode
load_extraction 5_route
report_corner_timing 5_route
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing 5_route_func
