# Clock arrivals at the top level

# Return the tile's clock insertion delay {min max} at a clock pin slew,
# interpolated in the rise tables of its timing model
proc tile_insertion {lib_file slew} {
  set input [open $lib_file]
  set lines [split [read $input] "\n"]
  close $input
  set slews {}
  set tables {}
  set kind ""
  set in_template 0
  foreach line $lines {
    if {[regexp {lu_table_template\(template_2\)} $line]} {
      set in_template 1
    } elseif {$in_template && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
      set slews [split $index ,]
      set in_template 0
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {$kind ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      dict set tables $kind [split $values ,]
      set kind ""
    }
  }
  if {[llength $slews] < 2 || ![dict exists $tables min] || ![dict exists $tables max]} {
    error "clock: no clock tree tables in $lib_file"
  }
  return [list [interpolate $slews [dict get $tables min] $slew] [interpolate $slews [dict get $tables max] $slew]]
}

proc interpolate {xs ys x} {
  if {[llength $ys] == 1} {
    return [lindex $ys 0]
  }
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $xs [expr {$i + 1}]] || $i == $last - 1} {
      break
    }
  }
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Clock pins of the tiles, of the memories and of the top's own registers
# Spare flops have their clock pin on a tie cell and are no sinks
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_sinks {} {
  set tiles {}
  set memories {}
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "spf_stripe"} {
      lappend tiles [$inst findITerm clk]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
          lappend memories $iterm
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![tied_clock $inst]} {
      lappend registers [$inst findITerm CLK]
    }
  }
  return [list $tiles $memories $registers]
}

# Clock gates whose gated clock drives a memory's clock pin
proc memory_clock_gates {memory_pins} {
  set gates {}
  foreach pin $memory_pins {
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  if {[llength $gates] != [llength $memory_pins]} {
    error "clock: [llength $memory_pins] memory clock pins but [llength $gates] clock gates before them"
  }
  return [lsort -unique $gates]
}

proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising clock at a pin halfway between early and late, in ps, or an empty
# string where no clock arrives
proc mid_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrivals {iterms scene} {
  lmap iterm $iterms {mid_arrival [iterm_pin $iterm] $scene}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
