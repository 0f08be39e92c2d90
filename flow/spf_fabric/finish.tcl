# Fabric top level finish

source flow/common/setup.tcl
source $flow_dir/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

report_stage_cells 6_final

# Fill every gap in the rows, with fill of each threshold flavour so that
# the implant layers of neighbouring cells stay whole
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach flavour {L SL R} {
    lappend fill_cells [regsub {_L$} $cell _$flavour]
  }
}
filler_placement [lsort -unique $fill_cells]
global_connect
check_placement -verbose

# Count what the router's checker finds on the filled layout
detailed_route -check_only -output_drc $build_dir/6_final_drc.rpt
check_antennas -report_file $build_dir/6_final_antenna.rpt

# Save before extraction, which drops the router's patches
save_stage 6_final

# Time the extracted layout at both corners
load_extraction 6_final
report_corner_timing 6_final
report_stage_timing 6_final
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing 6_final_func
