# Timing ECO on the routed database

source flow/common/setup.tcl
source $flow_dir/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted layout in each sign-off mode
load_extraction 5_route
report_corner_timing 5_eco_before

# Note every net's pins, to find the nets that the repair changes
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Repair only what misses, in either mode. Ends that meet are left alone,
# because the router's repair pads every narrow hold end and would add
# hundreds of buffers to a layout that meets. A block that sets
# eco_hold_margin repairs every end under it.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[info exists eco_hold_margin]} {
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_hold $eco_hold_margin
  }
} elseif {[sta::worst_slack -min] < 0} {
  repair_hold
}

detailed_placement
global_connect

# Unroute the nets whose pins changed, and route them again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental
detailed_route -output_drc $build_dir/5_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $build_dir/5_eco_antenna.rpt

report_stage_cells 5_eco
save_stage 5_eco

# Time the repaired layout
load_extraction 5_eco
report_corner_timing 5_eco
report_functional_timing 5_eco_func
