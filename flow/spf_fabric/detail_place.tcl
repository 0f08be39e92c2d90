# Fabric top level detailed placement

source flow/common/setup.tcl
source $flow_dir/setup.tcl
load_stage 3_1_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize the global placement
detailed_placement

# Repair setup once more on the legal places, aiming past zero, since the
# first pass leaves the scan enable's long wires to the end tiles short
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

# Legalize the new cells and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Time the placed design at the slow corner, with the tiles' and memories' views
estimate_parasitics -placement
report_design_area
report_stage_timing 3_place
report_stage_cells 3_place
save_stage 3_place
