# Spare detour at one corner

foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPARE_NETLIST)
link_design spare_shapes

create_clock -name clk -period 813
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_case_analysis 1 [get_ports hi_*]
set_case_analysis 0 [get_ports lo_*]

# Derate as the interface constraints do
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

read_spef $::env(SPARE_WIRE_SPEF)

# Arrival at the far load's output: the latest of both edges for max, the
# earliest for min
set delay $::env(SPARE_PATH_DELAY)
if {$delay ni {max min}} {
  puts "spare_path FAIL: path delay $delay is neither max nor min"
  exit 1
}
proc arrival {path delay} {
  set paths [find_timing_paths -from [get_ports a_$path] -to [get_ports y_$path] \
    -path_delay $delay -group_path_count 4 -endpoint_path_count 4]
  if {[llength $paths] != 2} {
    puts "spare_path FAIL: $path has [llength $paths] $delay paths, not one per edge"
    exit 1
  }
  set times [lmap timing_path $paths {sta::time_sta_ui [$timing_path data_arrival_time]}]
  return [tcl::mathfunc::$delay {*}$times]
}

set shapes [open $::env(SPARE_SHAPES)]
set paths [lmap line [split [string trim [read $shapes]] "\n"] {lindex [split $line "\t"] 0}]
close $shapes
set reference [arrival [lindex $paths 0] $delay]
foreach path [lrange $paths 1 end] {
  set time [arrival $path $delay]
  puts [format "detour %s %s wire %s arrival %.6f reference %.6f added %.6f" \
    $path $delay $::env(SPARE_WIRE_UM) $time $reference [expr {$time - $reference}]]
}
puts "spare_path: [llength $paths] paths timed"
