# Fabric top level trial global route

source flow/common/setup.tcl
source $flow_dir/setup.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally on the placed design, keeping any overflow for the report
global_route -allow_congestion -congestion_report_file $build_dir/3_route_trial_congestion.rpt -verbose
report_design_area

# Time the design on the global routes
estimate_parasitics -global_routing
report_stage_timing 3_route_trial
