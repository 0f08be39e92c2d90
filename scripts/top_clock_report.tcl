# Top level clock arrivals

set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
source flow/spf_fabric/clock_arrivals.tcl

# Limits of the clock plan, in ps
set tile_spread_limit 20
set register_offset_limit 20
set block_skew_limit 100
set root_latency_limit 595

set failures 0
proc fail {text} {
  puts "top_clock_report FAIL: $text"
  incr ::failures
}

# Read the kit, the memories and the tile at the three corners
set corners {ss tt ff}
set corner_libs {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
define_corners {*}$corners
set tile_libs {}
foreach corner $corners {
  foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty -corner $corner $lib
    if {[string match spf_stripe* [file tail $lib]]} {
      dict set tile_libs $corner $lib
    }
  }
  if {![dict exists $tile_libs $corner]} {
    fail "no tile timing model at $corner"
  }
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the extracted wires, or estimate them on a placed design
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "no parasitics $spef_file"
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef_file
    }
    puts "top_clock_report: read $spef_file"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "top_clock_report: wires estimated from the placement"
}
if {$failures} {
  exit 1
}

proc corner_arrivals {iterms corner} {
  set values {}
  foreach iterm $iterms {
    set arrival [mid_arrival [iterm_pin $iterm] $corner]
    if {$arrival eq ""} {
      fail "no clock at [get_full_name [iterm_pin $iterm]] at $corner"
      continue
    }
    lappend values $arrival
  }
  return $values
}

lassign [clock_sinks] tile_pins memory_pins register_pins
puts "top_clock_report: [llength $tile_pins] tile clock pins, [llength $memory_pins] memory clock pins, [llength $register_pins] registers"
if {[llength $tile_pins] != 8 || [llength $memory_pins] == 0 || [llength $register_pins] == 0} {
  fail "clock sinks missing"
  exit 1
}

set lines {}
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s" corner tile_min tile_max spread insertion \
  target top_min top_mean top_max block_skew]
foreach corner $corners {
  set tiles [corner_arrivals $tile_pins $corner]
  set memories [corner_arrivals $memory_pins $corner]
  set registers [corner_arrivals $register_pins $corner]
  if {[llength $tiles] != [llength $tile_pins]} {
    continue
  }
  set slew [mean [lmap iterm $tile_pins {get_property [iterm_pin $iterm] slew_max}]]
  lassign [tile_insertion [dict get $tile_libs $corner] $slew] insertion_min insertion_max
  set insertion [expr {($insertion_min + $insertion_max) / 2.0}]
  set tile_min [tcl::mathfunc::min {*}$tiles]
  set tile_max [tcl::mathfunc::max {*}$tiles]
  set target [expr {[mean $tiles] + $insertion}]
  set top [concat $registers $memories]
  set top_min [tcl::mathfunc::min {*}$top]
  set top_max [tcl::mathfunc::max {*}$top]
  set top_mean [mean $top]
  set block_min [expr {min($top_min, $tile_min + $insertion_min)}]
  set block_max [expr {max($top_max, $tile_max + $insertion_max)}]
  lappend lines [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $tile_min $tile_max \
    [expr {$tile_max - $tile_min}] $insertion $target $top_min $top_mean $top_max [expr {$block_max - $block_min}]]
  foreach iterm $memory_pins arrival $memories {
    puts [format "top_clock_report: %s %s at %.1f ps, %+.1f ps from the target" $corner \
      [get_full_name [iterm_pin $iterm]] $arrival [expr {$arrival - $target}]]
  }

  # Hold each figure to its limit
  if {$tile_max - $tile_min > $tile_spread_limit} {
    fail [format "tile clock pins %.1f ps apart at %s, over %d ps" [expr {$tile_max - $tile_min}] $corner $tile_spread_limit]
  }
  if {abs($top_mean - $target) > $register_offset_limit} {
    fail [format "top registers and memories %+.1f ps from the tile pins plus insertion at %s, over %d ps" \
      [expr {$top_mean - $target}] $corner $register_offset_limit]
  }
  if {$block_max - $block_min > $block_skew_limit} {
    fail [format "block skew %.1f ps at %s, over %d ps" [expr {$block_max - $block_min}] $corner $block_skew_limit]
  }
  if {$tile_max + $insertion_max > $root_latency_limit} {
    fail [format "root to tile registers %.1f ps at %s, over %d ps" [expr {$tile_max + $insertion_max}] $corner $root_latency_limit]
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
  puts "top_clock_report: $failures failed for $def_file"
  exit 1
}
puts "top_clock_report: PASS for $def_file"
