# Stripe tile clock tree

source flow/common/setup.tcl
source flow/common/scan.tcl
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
read_constraints
estimate_parasitics -placement
report_clock_skew
report_corner_timing 4_cts_tree
report_scan_input_hold 4_cts_tree

# Stitch the chains along the clock nets
scan_restitch_by_clock $lanes [expr {int($scan_row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
estimate_parasitics -placement
report_scan_input_hold 4_cts_restitched

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_corner_timing 4_cts
report_stage_timing 4_cts
report_stage_cells 4_cts
report_scan_input_hold 4_cts
save_stage 4_cts
report_functional_timing 4_cts_func
