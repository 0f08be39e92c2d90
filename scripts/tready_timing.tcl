# Paths from m_axis_tready on the routed top

set corner $::env(TREADY_CORNER)
set report_file $::env(TREADY_REPORT)

# Read one corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TREADY_LIBS) {
  read_liberty $lib
}
read_def $::env(TREADY_DEF)
read_spef $::env(TREADY_SPEF)

# Read the parasitics first, since the port budgets take the register at the
# mean clock arrival when the constraints are read
set ::clock_tree_built 1
read_sdc $::env(TREADY_SDC)
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen clk,*] {
  puts "tready_timing: port budgets against [string range $key 4 end]"
}

# Sort the endpoints that the port reaches
set port [get_ports m_axis_tready]
set gate_enable [get_pins u_drain.u_output_gate.u_icg/ENA]
set ends {}
foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
set ends [lsort -unique $ends]
set other_ends [lsearch -all -inline -not -exact $ends [get_full_name $gate_enable]]
puts "tready_timing: $corner, [llength $ends] endpoints from m_axis_tready"
foreach end $ends {
  puts "tready_timing:   $end"
}

# Worst slack and path of one group: worst KIND TO
proc worst {kind to} {
  set paths [find_timing_paths -from [get_ports m_axis_tready] -to $to -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set other_pins [get_pins $other_ends]
set rows {}
foreach {label to} [list gate_enable $gate_enable advance $other_pins] {
  foreach kind {max min} {
    lassign [worst $kind $to] slack end
    lappend rows [list $label $kind $slack $end]
  }
}

# Print the worst paths of the stage's advance
report_checks -path_delay max -from $port -to $other_pins -fields {fanout} -digits 1
report_checks -path_delay min -from $port -to $other_pins -fields {fanout} -digits 1

# Write the table
set failures 0
set out [open $report_file w]
puts $out "corner $corner, [llength $ends] endpoints, [llength $other_ends] beside the clock gate"
foreach row $rows {
  lassign $row label kind slack end
  set line [format "%-12s %-4s %8s ps  %s" $label $kind $slack $end]
  puts $out $line
  puts "tready_timing: $line"
  if {$slack eq "" || $slack < 0} {
    incr failures
  }
}
close $out
if {$failures || [llength $other_ends] == 0} {
  puts "tready_timing: FAIL at $corner, $failures paths missing or negative"
  exit 1
}
puts "tready_timing: PASS at $corner"
