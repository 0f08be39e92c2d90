# Fabric top level routing

source flow/common/setup.tcl
source $flow_dir/setup.tcl
source flow/common/routing.tcl
load_clocked_stage 4_cts

# Route globally, repair, and route in detail
route_globally
repair_global_routes -check_placement
route_in_detail

# Time the extracted routes in each sign-off mode
load_extraction 5_route
report_corner_timing 5_route
report_functional_timing 5_route_func
