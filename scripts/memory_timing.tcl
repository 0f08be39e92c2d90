# Memory path timing of the top level

set def_file $::env(MEMORY_DEF)
set spef_file $::env(MEMORY_SPEF)
set sdc_file $::env(MEMORY_SDC)
set corner $::env(MEMORY_CORNER)
set report_file $::env(MEMORY_REPORT)

# Read one corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Worst slack of the paths into and out of each memory
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set failures 0
set lines [list [format "%-24s %12s %12s %12s %12s %12s" memory clock_ps write_setup write_hold read_setup read_hold]]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set data_inputs [lmap pin $inputs {expr {[get_property $pin is_clock] ? [continue] : $pin}}]
  set clocks [lmap pin $inputs {expr {[get_property $pin is_clock] ? $pin : [continue]}}]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set arrivals [lmap pin $clocks {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    expr {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] ? ($early + $late) / 2.0 : [continue]}
  }]
  set values [list [worst max -to $data_inputs] [worst min -to $data_inputs] \
    [worst max -from $outputs] [worst min -from $outputs]]
  if {[llength $arrivals] != [llength $clocks] || "" in $values} {
    puts "memory_timing FAIL: $name has an untimed clock pin or path"
    incr failures
    continue
  }
  lappend lines [format "%-24s %12.1f %12s %12s %12s %12s" $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] {*}$values]
  foreach value $values {
    if {$value < 0} {
      puts "memory_timing FAIL: $name misses by $value ps"
      incr failures
    }
  }
}

# Write the table
set out [open $report_file w]
puts $out "corner $corner"
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$failures || [llength $lines] < 7} {
  puts "memory_timing: FAIL, $failures misses or untimed memories at $corner"
  exit 1
}
puts "memory_timing: PASS at $corner for $def_file"
