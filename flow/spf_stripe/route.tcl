# Stripe tile routing

source flow/common/setup.tcl
source $flow_dir/setup.tcl
source flow/common/routing.tcl
load_clocked_stage 4_cts

# Route globally with guides, repair, and route in detail
route_globally -guide_file $build_dir/5_route.guide
repair_global_routes
route_in_detail

report_functional_timing 5_route_func
