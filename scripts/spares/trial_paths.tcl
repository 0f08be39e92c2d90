# Slack of the paths that a spare trial changes

set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set label $::env(TRIAL_LABEL)

proc fail {text} {
  puts "trial_paths FAIL: $text"
  exit 1
}

proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  return $object
}

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRIAL_NETLIST)
if {![link_design $::env(TRIAL_TOP)]} {
  fail "$::env(TRIAL_TOP) does not link"
}
read_spef $::env(TRIAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
puts "trial_paths: $label $mode $corner, [llength [get_cells *]] cells"

# Endpoints: those of the paths through the touched nets on the trial, or
# the list that the trial wrote when the released layout is timed
if {[info exists ::env(TRIAL_ENDPOINTS_IN)]} {
  set input [open $::env(TRIAL_ENDPOINTS_IN)]
  set names [split [string trim [read $input]] "\n"]
  close $input
  set endpoints {}
  foreach name $names {
    set pin [endpoint $name]
    if {[llength $pin]} {
      lappend endpoints $pin
    } elseif {![string match spare_* $name]} {
      fail "endpoint $name is not in $::env(TRIAL_NETLIST)"
    }
  }
} else {
  set input [open $::env(TRIAL_NETS)]
  set nets {}
  foreach line [split [read $input] "\n"] {
    if {[lindex $line 0] eq "nets"} {
      set nets [lrange $line 1 end]
    }
  }
  close $input
  set endpoints {}
  foreach name $nets {
    # Tie nets stay constant, and a clock leaf that gains a spare flop changes
    # the paths of that flop only, which its own nets reach
    if {[string match *_tie_lo $name] || [string match clknet_* $name]} {
      continue
    }
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      fail "touched net $name is not in $::env(TRIAL_NETLIST)"
    }
    foreach kind {max min} {
      foreach path [find_timing_paths -through $net -path_delay $kind -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [get_full_name [$path pin]]
      }
    }
  }
  set endpoints [lmap name [lsort -unique $endpoints] {endpoint $name}]
}
if {![llength $endpoints]} {
  fail "no endpoint to time"
}
if {[info exists ::env(TRIAL_ENDPOINTS_OUT)]} {
  set output [open $::env(TRIAL_ENDPOINTS_OUT) w]
  foreach pin $endpoints {
    puts $output [get_full_name $pin]
  }
  close $output
}

# Worst setup at the slow corner, worst hold at both
set report [open $::env(TRIAL_REPORT) w]
set kinds [expr {$corner eq "ss" ? {max min} : {min}}]
foreach kind $kinds {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -to $endpoints -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    set line "$label $mode $corner $check none: this mode times no path to the endpoints"
    puts $report $line
    puts "trial_paths: $line"
    continue
  }
  set path [lindex $paths 0]
  set line [format "%s %s %s %s %.1f ps at %s (%d endpoints)" $label $mode $corner $check \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [llength $endpoints]]
  puts $report $line
  puts "trial_paths: $line"
  report_checks -to $endpoints -path_delay $kind -fields {slew capacitance} -digits 1 \
    > $::env(TRIAL_REPORT).$check.rpt

  # Through the spares' own nets, on the trial
  set new_nets [get_nets -quiet eco_*]
  if {![llength $new_nets]} {
    continue
  }
  set paths [find_timing_paths -through $new_nets -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    set line "$label $mode $corner $check none: this mode times no path through the spares"
    puts $report $line
    puts "trial_paths: $line"
    continue
  }
  set path [lindex $paths 0]
  set line [format "%s %s %s %s %.1f ps at %s (through the spares)" $label $mode $corner $check \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  puts $report $line
  puts "trial_paths: $line"
}
close $report
