# Setup slack at SS by endpoint, for the reach of the spares

foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPARE_NETLIST)
link_design $::env(SPARE_TOP)
read_spef $::env(SPARE_SPEF)

# Time the functional mode, with the port budgets of the interface
create_clock -name clk -period 813 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source $::env(SPARE_SDC)
report_worst_slack -max -digits 1

# Worst slack of the endpoints that each case changes
foreach {name patterns} $::env(SPARE_CASES) {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  if {![llength $pins]} {
    puts "endpoint_slack FAIL: case $name matches no endpoint"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts [format "case %-18s %4d endpoints, worst slack %.1f ps" $name [llength $pins] [sta::time_sta_ui [$path slack]]]
}

# Count the endpoints under each limit: all, and the data inputs of registers
# reached from registers
proc count_under {paths limits label {pattern *}} {
  set seen [dict create]
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    if {[string match $pattern $pin] && ![dict exists $seen $pin]} {
      dict set seen $pin [sta::time_sta_ui [$path slack]]
    }
  }
  foreach limit $limits {
    set under [llength [lmap slack [dict values $seen] {expr {$slack < $limit ? $slack : [continue]}}]]
    puts [format "%s under %5s ps: %5d of %d" $label $limit $under [dict size $seen]]
  }
}
count_under [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1] \
  $::env(SPARE_LIMITS) "endpoints"
count_under [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 200000 -endpoint_path_count 1] $::env(SPARE_LIMITS) "register data inputs" */D
