# Tile clock insertion and skew

set def_file $::env(CLOCK_DEF)
set spef_dir $::env(CLOCK_SPEF_DIR)
set sdc_file $::env(CLOCK_SDC)
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]

# Limits of the clock plan, in ps
set insertion_limit 250
set insertion_target 170
set skew_limit 60

set failures 0
proc fail {text} {
  puts "clock_report FAIL: $text"
  incr ::failures
}

# Read the kit at the three corners
set corners {ss tt ff}
set corner_libs {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the extracted wires of each corner; a corner without them is not measured
foreach corner $corners {
  set spef $spef_dir/spf_stripe_$corner.spef
  if {![file exists $spef]} {
    fail "no parasitics for $corner ($spef)"
    continue
  }
  read_spef -corner $corner $spef
  puts "clock_report: read $spef"
}
if {$failures} {
  exit 1
}

# Mid arrival of the rising clock at a pin, halfway between early and late
proc mid_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Leave out the registers whose clock pin is tied, the spare flops, and
# name them
set flops {}
set tied {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend tied [get_full_name $pin]
  } else {
    lappend flops $pin
  }
}
if {![llength $flops]} {
  fail "no register clock pins found"
  exit 1
}
puts "clock_report: [llength $flops] register clock pins from $clock_port, [llength $tied] tied and left out: $tied"

set lines {}
lappend lines [format "%-6s %10s %10s %10s %10s %s" corner min_ps mean_ps max_ps skew_ps "latest register"]
foreach corner $corners {
  set origin [mid_arrival [get_ports $clock_port] $corner]
  if {$origin eq ""} {
    fail "no clock arrival at $clock_port at $corner"
    continue
  }
  set low ""
  set high ""
  set sum 0.0
  set count 0
  set unclocked 0
  foreach pin $flops {
    set arrival [mid_arrival $pin $corner]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set insertion [expr {$arrival - $origin}]
    if {$low eq "" || $insertion < $low} {
      set low $insertion
    }
    if {$high eq "" || $insertion > $high} {
      set high $insertion
      set latest [get_full_name $pin]
    }
    set sum [expr {$sum + $insertion}]
    incr count
  }
  if {$unclocked} {
    fail "$unclocked register clock pins have no arrival at $corner"
  }
  if {!$count} {
    continue
  }
  set skew [expr {$high - $low}]
  lappend lines [format "%-6s %10.1f %10.1f %10.1f %10.1f %s" $corner $low [expr {$sum / $count}] $high $skew $latest]
  if {$high > $insertion_limit} {
    fail "insertion delay [format %.1f $high] ps at $corner is over $insertion_limit ps"
  } elseif {$high > $insertion_target} {
    puts "clock_report: note: insertion delay [format %.1f $high] ps at $corner is over the $insertion_target ps target"
  }
  if {$skew > $skew_limit} {
    fail "skew [format %.1f $skew] ps at $corner is over $skew_limit ps"
  }
}

foreach line $lines {
  puts $line
}
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines "\n"]
  close $out
}

if {$failures} {
  puts "clock_report: $failures failed for $def_file"
  exit 1
}
puts "clock_report: insertion and skew within $insertion_limit and $skew_limit ps at every corner"
