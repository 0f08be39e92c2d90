# Hold buffers by end class

set block_name $::env(HOLD_BLOCK)
set def_file $::env(HOLD_DEF)
set report_file $::env(HOLD_REPORT)
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : ""}]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Hold repair names every cell that it adds hold followed by a number
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Return the class of one load pin that is not a hold buffer
proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    return memory_input
  }
  if {[[$inst getMaster] isBlock]} {
    return tile_input
  }
  if {[string match ICG* $master]} {
    return [expr {$pin eq "SE" ? "clock_gate_test_enable" : "clock_gate_enable"}]
  }
  if {[string match SDF* $master] && $pin eq "SI"} {
    return scan_input
  }
  if {[string match SDF* $master] && $pin eq "SE"} {
    return scan_enable
  }
  if {[[$inst getMaster] isSequential]} {
    return data_input
  }
  return other
}

# Follow a buffer's output through further buffers to the pins they end at
proc hold_ends {inst} {
  set ends {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    foreach load [$net getITerms] {
      if {$load eq $out || [$load isOutputSignal]} {
        continue
      }
      if {[is_hold_buffer [$load getInst]] || [string match BUF* [[[$load getInst] getMaster] getName]]} {
        lappend ends {*}[hold_ends [$load getInst]]
      } else {
        lappend ends [list [end_class $load] [$load getName]]
      }
    }
    foreach port [$net getBTerms] {
      lappend ends [list output_port [$port getName]]
    }
  }
  return $ends
}

# Count each buffer once, under the class of its ends
set classes {scan_input scan_enable data_input clock_gate_enable clock_gate_test_enable memory_input tile_input output_port other mixed}
foreach class $classes {
  set buffers($class) 0
  set end_pins($class) {}
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set ends [hold_ends $inst]
  set found [lsort -unique [lmap entry $ends {lindex $entry 0}]]
  set class [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
  if {[llength $found] == 0} {
    set class other
  }
  incr buffers($class)
  foreach entry $ends {
    lappend end_pins([lindex $entry 0]) [lindex $entry 1]
  }
}

# Write the table
set report [open $report_file w]
puts $report "class buffers end_pins"
foreach class $classes {
  set line [format "%s %d %d" $class $buffers($class) [llength [lsort -unique $end_pins($class)]]]
  puts $report $line
  puts "hold buffers: $line"
}
puts $report "total $total [llength [lsort -unique [concat {*}[lmap class $classes {set end_pins($class)}]]]]"
close $report
puts "hold buffers: $total in $def_file"
if {$total != [tcl::mathop::+ {*}[lmap class $classes {set buffers($class)}]]} {
  puts "hold buffers: FAIL, the classes do not add up to the total"
  exit 1
}
if {$limit ne ""} {
  if {![string is integer -strict $limit]} {
    puts "hold buffers: FAIL, the limit '$limit' is not a whole number"
    exit 1
  }
  if {$total > $limit} {
    puts "hold buffers: FAIL, $total hold cells in $block_name, over the target of at most $limit"
    exit 1
  }
  puts "hold buffers: PASS, $total hold cells in $block_name, target at most $limit"
}
