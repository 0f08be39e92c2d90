# Hand-off constraints and their worst slack

set design $::env(HANDOFF_TOP)
set sdc_file $::env(HANDOFF_SDC)
set corners {ss tt ff}
set started [clock seconds]

proc progress {text} {
  puts [format "handoff_sdc %s (%3d s): %s" $::design [expr {[clock seconds] - $::started}] $text]
}

# Read the routed level at the three corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $design]} {
  puts "handoff_sdc FAIL: $design does not link"
  exit 1
}
foreach corner $corners {
  set spef_variable HANDOFF_SPEF_[string toupper $corner]
  if {[info exists ::env($spef_variable)]} {
    read_spef -corner $corner $::env($spef_variable)
  }
}
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}
progress "read $::env(HANDOFF_NETLIST) and its parasitics"

# The project's constraints place the port budgets against the mean clock
# arrival once the tree is built, as sign-off reads them. A hand-off copy
# needs no such setting.
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  set ::clock_tree_built 1
}
puts "handoff_sdc: reading $sdc_file"
read_sdc $sdc_file
puts "handoff_sdc: read $sdc_file"

# Report the worst setup and hold slack of each corner
set report [open $::env(HANDOFF_REPORT) w]
puts $report "# corner setup_ps hold_ps, $sdc_file"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts $report [format "%s %.3f %.3f" $corner $setup $hold]
  progress [format "%s setup %.3f ps, hold %.3f ps" $corner $setup $hold]
}
close $report

# Write the stand-alone copy: the constraints as the session holds them,
# every port budget with its number and its reference register, under a title
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  set out_file $::env(HANDOFF_WRITE_SDC)
  write_sdc -no_timestamp $out_file.raw
  set input [open $out_file.raw]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set first [lsearch -exact $lines "current_design $design"]
  if {$first < 0} {
    puts "handoff_sdc FAIL: write_sdc gave no current_design line"
    exit 1
  }
  set output [open $out_file w]
  puts $output "# $design $::env(HANDOFF_MODE) mode constraints for hand-off, written by scripts/handoff/sdc.tcl from $sdc_file with the port budgets resolved to numbers; sources nothing"
  puts $output "# Port delays count from the clock arrival at their -reference_pin register, the one nearest the mean arrival at SS, TT and FF"
  puts $output "set_units -time ps -capacitance fF"
  puts $output [join [lrange $lines $first end] "\n"]
  close $output
  file delete $out_file.raw
  progress "wrote $out_file"
}
