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
      if {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]]} {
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
