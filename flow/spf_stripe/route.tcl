# Stripe tile routing

source flow/common/setup.tcl
source $flow_dir/setup.tcl
source flow/common/routing.tcl
load_clocked_stage 4_cts

# Route globally with guides, repair, and route in detail
route_globally -guide_file $build_dir/5_route.guide
repair_global_routes
route_in_detail

# Report the functional mode too, with scan_en held low as sign-off holds it
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing 5_route_func
