# Stripe tile clock tree

source flow/common/setup.tcl
source $flow_dir/setup.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_buffer $clock_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again now that the tree stands, so that the port
# delays count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_corner_timing 4_cts_tree

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_corner_timing 4_cts
report_stage_timing 4_cts
report_stage_cells 4_cts
save_stage 4_cts

# Report the functional mode too, with scan_en held low as sign-off holds it
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing 4_cts_func
