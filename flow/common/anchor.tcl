# Registers anchored beside their ports

proc is_flop {inst} {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}

proc is_repeater_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the flops that a port reaches through at most one buffer or inverter:
# the loads of an input, the driver of an output
proc port_flops {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set flops {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[is_repeater_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach load [[$out getNet] getITerms] {
              if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                lappend flops [$load getInst]
              }
            }
          }
        }
      }
    }
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {[is_repeater_cell $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [is_flop [$driver getInst]]} {
              lappend flops [$driver getInst]
            }
          }
        }
      }
    }
  }
  return $flops
}

proc port_centre_y {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return ""
}

# Place each flop of the given ports in the row nearest its port, in columns
# that start at x_start and step by column_step (negative to go west), and
# fix it there. Flops already placed by an earlier call stay where they are.
# Returns the anchored flops.
proc anchor_port_flops {bterms x_start column_step name_pattern} {
  set block [ord::get_db_block]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set row_height [[[lindex $rows 0 1] getSite] getHeight]
  set row_bottom [lindex $rows 0 0]

  # Keep clear of taps and end caps already fixed in the rows
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      set box [$inst getBBox]
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set anchored {}
  foreach bterm $bterms {
    set y [port_centre_y $bterm]
    if {$y eq ""} {
      continue
    }
    foreach inst [port_flops $bterm] {
      if {![regexp $name_pattern [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set target [expr {int(($y - $row_bottom) / $row_height)}]
      set placed 0
      for {set column 0} {$column < 4 && !$placed} {incr column} {
        set x [expr {$x_start + $column * $column_step - ($column_step < 0 ? $width : 0)}]
        foreach step {0 1 -1 2 -2 3 -3} {
          set index [expr {$target + $step}]
          if {$index < 0 || $index >= [llength $rows]} {
            continue
          }
          lassign [lindex $rows $index] row_y row
          set free 1
          foreach span [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} {
            continue
          }
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          dict lappend blocked $row_y [list $x [expr {$x + $width}]]
          lappend anchored $inst
          set placed 1
          break
        }
      }
      if {!$placed} {
        puts "anchor: no room for [$inst getName] beside [$bterm getName]"
      }
    }
  }
  return $anchored
}

# Release anchored flops to the legalizer and the repairs
proc release_anchors {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Move the given cells into the rows between y_bottom and y_top, keeping their
# order in y and their x, and fix them there
proc gather_in_band {insts y_bottom y_top} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $y_bottom && $y + $row_height <= $y_top} {
      dict set rows $y $row
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]
  if {![llength $row_ys] || ![llength $insts]} {
    return
  }
  set order [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]]
  set count [llength $order]
  set index 0
  foreach entry $order {
    set inst [lindex $entry 1]
    set row_y [lindex $row_ys [expr {int(($index + 0.5) * [llength $row_ys] / $count)}]]
    set x [lindex [$inst getLocation] 0]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setOrient [[dict get $rows $row_y] getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
  }
}
