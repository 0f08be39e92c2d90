# Scan insertion by database edits

# Return the scan twin of a plain flop master, or an empty string
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Cell area that the swap will add, in square microns
proc scan_swap_area_increase {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set added [expr {$added + ([$twin getWidth] - [$master getWidth]) * double([$master getHeight])}]
    }
  }
  return [expr {$added / $dbu / $dbu}]
}

# Replace every plain flop by its scan twin under the same name, with SE on the
# scan enable and SI left open for stitching. The masters differ in pins, so the
# instance is made anew rather than swapped.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: replaced $count flops by scan flops"
  return $count
}

# Order flops in columns from west to east, going down one column and up the next
proc scan_serpentine {flops column_width} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list [expr {int($x / $column_width)}] $y $inst]
  }
  set ordered {}
  set downward 1
  foreach entry [lsort -integer -index 0 $placed] {
    lappend columns([lindex $entry 0]) [lrange $entry 1 2]
  }
  foreach column [lsort -integer [array names columns]] {
    set order [expr {$downward ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $order -index 0 $columns($column)] {
      lappend ordered [lindex $entry 1]
    }
    set downward [expr {!$downward}]
  }
  return $ordered
}

# Join one chain from an input port through the flops to an output port. The
# output port loses its tie-off and is driven by a buffer from the last flop.
proc scan_stitch_chain {in_port out_port flops buffer_master} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in_term connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_[regsub -all {\W} $out_port _]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "scan: chain $in_port to $out_port holds [llength $flops] flops"
}

# Remove buffers and tie cells that drive nothing, left by the tie-offs of the
# scan outputs
proc scan_remove_dangling {} {
  set block [ord::get_db_block]
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]] || [is_spare $inst]} {
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        incr total
      }
    }
  }
  puts "scan: removed $total dangling tie-off cells"
}

# Return the net that feeds the first scan input of a chain, following the
# port's buffers from the scan input port
proc scan_head_net {in_port} {
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  for {set step 0} {$step < 100} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan: no scan input found behind $in_port"
}

# Return the input of the first buffer on the scan output port's own path,
# following the port's buffers back from the port. The walk stops where a
# buffer's input net has other loads, since repair can buffer the last
# flop's output for its functional loads and the scan path together, and
# moving that buffer would move those loads too.
proc scan_tail_pin {out_port} {
  set net [[[ord::get_db_block] findBTerm $out_port] getNet]
  for {set step 0} {$step < 100} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    set loads 0
    set from_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set from_flop [string match SDF* [[[$iterm getInst] getMaster] getName]]
      } else {
        incr loads
      }
    }
    if {$from_flop || $loads > 1 || [llength [$net getBTerms]] > 0} {
      return $input
    }
  }
  error "scan: no buffer behind $out_port is driven by a scan flop"
}

# Stitch the chains again after the clock tree, so that neighbours in a chain
# share a clock net wherever they can. A shift path between two flops on one
# leaf sees that leaf's skew only.
proc scan_restitch_by_clock {lanes row_height} {
  set heads {}
  set tails {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend heads [scan_head_net "scan_in\[$lane\]"]
    lappend tails [scan_tail_pin "scan_out\[$lane\]"]
  }
  scan_restitch_segments $heads $tails [scan_flops] $row_height
  scan_remove_dangling
}

# Return flops in the order of their clock nets: the flops of each net
# together, the nets in rows of row_height from north to south, each row
# walked in turn from west to east and back
proc scan_clock_order {flops row_height} {
  set members [dict create]
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend members [$clock getName] [list $x $y $inst]
  }

  # Order the clock nets in rows by their centroids
  set groups {}
  dict for {clock entries} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set count [llength $entries]
    lappend groups [list [expr {int(-$sum_y / $count / $row_height)}] [expr {$sum_x / $count}] $entries]
  }
  set ordered {}
  set eastward 1
  set rows [lsort -integer -unique [lmap group $groups {lindex $group 0}]]
  foreach row $rows {
    set in_row [lmap group $groups {expr {[lindex $group 0] == $row ? $group : [continue]}}]
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach group [lsort -real $direction -index 1 $in_row] {
      foreach entry [lsort -integer $direction -index 0 [lindex $group 2]] {
        lappend ordered [lindex $entry 2]
      }
    }
    set eastward [expr {!$eastward}]
  }
  puts "scan: [llength $flops] flops on [dict size $members] clock nets, in [llength $rows] rows"
  return $ordered
}

# Stitch flops into segments, each from a head net to a tail pin, in the order
# of their clock nets, cut into equal shares. The flops named in first lead
# the walk in their own order, so that a synchronizer's first stage drives
# only its second.
proc scan_restitch_segments {heads tails flops row_height {first {}}} {
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set ordered [scan_clock_order $flops $row_height]
  set ordered [concat $first [lmap inst $ordered {expr {$inst in $first ? [continue] : $inst}}]]

  set segments [llength $heads]
  set share [expr {int(ceil([llength $ordered] / double($segments)))}]
  for {set segment 0} {$segment < $segments} {incr segment} {
    set chain [lrange $ordered [expr {$segment * $share}] [expr {($segment + 1) * $share - 1}]]
    set previous [lindex $heads $segment]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tail [lindex $tails $segment]
    $tail disconnect
    $tail connect $previous
    puts "scan: segment $segment holds [llength $chain] flops after the clock tree"
  }
}

# Report the hold slack at the scan inputs: worst, mean and how many miss
proc report_scan_input_hold {name} {
  set slacks {}
  foreach inst [scan_flops] {
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {$slack ne "INF"} {
      lappend slacks $slack
    }
  }
  set slacks [lsort -real $slacks]
  set missing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
  set report [open $::build_dir/${name}_scan_hold.rpt w]
  set line [format "scan inputs %d, worst hold %.1f ps, median %.1f ps, %d under 0, %d under %.0f ps" \
    [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $missing \
    [llength [lmap slack $slacks {expr {$slack < $::hold_margin ? $slack : [continue]}}]] $::hold_margin]
  puts $report $line
  close $report
  puts "$name: $line"
}
