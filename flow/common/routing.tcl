# Routing and finish steps

# Load a stage after the clock tree
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  set_propagated_clock [all_clocks]
}

# Route globally and write the congestion map
proc route_globally {args} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  global_route -verbose -congestion_report_file $::build_dir/5_route_congestion.rpt {*}$args
}

# Repair setup and hold on the global routes, and route the changes again.
# With -check_placement the legalized placement is checked before routing.
proc repair_global_routes {args} {
  sta::parse_key_args repair_global_routes args keys {} flags {-check_placement}
  sta::check_argc_eq0 repair_global_routes $args

  estimate_parasitics -global_routing
  report_corner_timing 5_1_global_route
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::setup_margin
  repair_hold
  detailed_placement
  if {[info exists flags(-check_placement)]} {
    check_placement -verbose
  }
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_timing 5_2_global_route_repaired
  check_antennas
}

# Route in detail and save the routed stage
proc route_in_detail {} {
  detailed_route -output_drc $::build_dir/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1]
  check_antennas -report_file $::build_dir/5_route_antenna.rpt

  report_stage_cells 5_route
  save_stage 5_route
}

# Fill, check, save and time the final layout
proc finish_layout {} {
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
  detailed_route -check_only -output_drc $::build_dir/6_final_drc.rpt
  check_antennas -report_file $::build_dir/6_final_antenna.rpt

  # Save before extraction, which drops the router's patches
  save_stage 6_final

  # Time the extracted layout at both corners
  load_extraction 6_final
  report_corner_timing 6_final
  report_stage_timing 6_final

  report_functional_timing 6_final_func
}
