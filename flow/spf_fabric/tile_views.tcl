# Stripe tile views for the top

set tile_dir $::env(TILE_BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views_dir

# Read the kit at one corner only, since a session with several corners
# gives every view the slow corner's clock-to-output
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $tile_dir/$::env(TILE_STAGE).odb

# Write the tile's constraints without the port drivers, which a timing
# model would otherwise count into every arc
proc copy_without_drivers {source_file out} {
  set input [open $source_file]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      copy_without_drivers $included $out
      continue
    }
    puts $out $line
  }
}

set corner_name [string tolower $corner]
set view_sdc $views_dir/spf_stripe_views_$corner_name.sdc
set out [open $view_sdc w]
copy_without_drivers $::env(TILE_SDC) $out
close $out

# Time a tile without a tree on estimated wires with ideal clocks. A tile
# with a tree is timed with it, so that the model carries its insertion
# delay, and on extracted wires once it is routed.
set routed [expr {[llength [lsearch -all -inline -not -exact [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]] > 0}]
if {$::env(TILE_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(TILE_STAGE) ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views_dir/spf_stripe_$corner_name.spef
  read_spef $views_dir/spf_stripe_$corner_name.spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner
write_timing_model -library_name spf_stripe_$corner_name -cell_name spf_stripe \
  $views_dir/spf_stripe_$corner_name.lib
puts "tile views: wrote $views_dir/spf_stripe_$corner_name.lib"

# Write the abstract once, from the slow session. Every layer that the
# tile uses is closed over its whole outline, so the top routes only above M6.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/spf_stripe.lef
  puts "tile views: wrote $views_dir/spf_stripe.lef"
}
