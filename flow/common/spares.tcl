# Spare cells

# One group holds what the largest metal-only change of either level takes.
# The two SLVT gates are for a change on a path that has little slack.
set spare_prefix spare_
set spare_group_cells {
  NAND2x1_ASAP7_75t_L 3
  NOR2x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  DFFHQNx1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_SL 1
  INVx1_ASAP7_75t_SL 1
}
set spare_tie_cell $::env(TIE_LOW_CELL)

proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

# Return the cells that a spare group may have to reach: every placed
# standard cell but taps, end caps, fill and the spares themselves
proc spare_reach_cells {} {
  set skip [expr {[info exists ::spare_reach_skip] ? $::spare_reach_skip : {}}]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst]} {
      continue
    }
    lassign [spare_centre $inst] x y
    set inside 0
    foreach box $skip {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend cells $inst
    }
  }
  return $cells
}

# Return the width of one group's cells side by side, in database units
proc spare_group_width {} {
  set width 0
  foreach {master_name count} [concat $::spare_group_cells [list $::spare_tie_cell 1]] {
    incr width [expr {$count * [[[ord::get_db] findMaster $master_name] getWidth]}]
  }
  return $width
}

# Insert one group in the free sites nearest x y, with every input on one
# tie cell and every output open. The group goes in after legalization, into
# sites that no cell holds, so that no other cell moves and the clock tree
# is built on the same placement as without spares. The gates and the tie
# cell are kept from sizing and buffering. The flop is left free, since a
# flop that may not be touched stops the clock tree builder; it is on no
# clock net and in no chain.
proc spare_insert_group {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "%sg%02d" $::spare_prefix $index]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {master_name count} $::spare_group_cells {
    set master [$db findMaster $master_name]
    regexp {^([A-Z0-9]+?)x} $master_name -> kind
    set flavour [lindex [split $master_name _] end]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master [string tolower "${name}_${kind}_${flavour}$number"]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  foreach inst $members {
    spare_place_in_gap $inst $x $y
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $members
}

# Return the taken spans of each row, keyed by the row's lower edge: cells,
# blockages, and macros with their halos
proc spare_taken_spans {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set spans [[$row getBBox] yMin] {}
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach row_y [dict keys $spans] {
      if {$row_y < $y1 && $row_y + $::spare_row_height > $y0} {
        dict lappend spans $row_y [list $x0 $x1]
      }
    }
  }
  return $spans
}

# Place a cell on the free site nearest x y, and mark it taken
proc spare_place_in_gap {inst x y} {
  if {![info exists ::spare_spans]} {
    set ::spare_row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set ::spare_spans [spare_taken_spans]
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + $::spare_row_height / 2 - $y)}]
    if {$best ne "" && $dy >= $best_distance} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set taken [lsort -integer -index 0 [dict get $::spare_spans $row_y]]

    # Walk the gaps between taken spans, and try each gap's site nearest x
    set start [$box xMin]
    foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_start span_end
      set gap_end [expr {min($span_start, [$box xMax])}]
      set want [expr {max($start, min($gap_end - $width, $x - $width / 2))}]
      set site_x [expr {[$box xMin] + int(ceil(($want - [$box xMin]) / double($site_width))) * $site_width}]
      if {$site_x + $width > $gap_end} {
        set site_x [expr {[$box xMin] + int(floor(($gap_end - $width - [$box xMin]) / double($site_width))) * $site_width}]
      }
      if {$site_x >= $start && $site_x + $width <= $gap_end} {
        set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $row $site_x]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $span_end)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $best row site_x
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::spare_spans [[$row getBBox] yMin] [list $site_x [expr {$site_x + $width}]]
}

# Return an estimate of a group's Manhattan half extents, in database
# units, for its cells in about two rows
proc spare_group_extent {} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {[spare_group_width] / 4 + $row_height}]
}

# Return the cell's centre
proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Choose group centres that bring every cell within reach of a whole group.
# Cells are counted in bins of bin_size, and a centre is always the centre of
# a bin that holds cells and whose group would touch none of the keep_out
# boxes. The candidate nearest each seed comes first. Then the candidate that
# brings the most uncovered cells within reach is added, until none is left.
# Distances are Manhattan, from a bin's far corner to the group's far corner,
# so that every cell has the whole group in reach.
proc spare_choose_centres {seeds reach bin_size keep_out} {
  set half_row [expr {[spare_group_width] / 4}]
  set limit [expr {$reach - [spare_group_extent]}]
  foreach inst [spare_reach_cells] {
    lassign [spare_centre $inst] x y
    set key [expr {$x / $bin_size}],[expr {$y / $bin_size}]
    dict incr bins $key
  }
  set candidates [spare_candidates $bins $bin_size $half_row $keep_out]
  set centres {}
  foreach seed $seeds {
    set best ""
    foreach candidate $candidates {
      set distance [expr {abs([lindex $candidate 0] - [lindex $seed 0]) + abs([lindex $candidate 1] - [lindex $seed 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    lappend centres $best
  }
  set uncovered [spare_uncovered_bins $bins $bin_size $limit $centres]
  while {[llength $uncovered] > 0} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate cx cy
      set count 0
      foreach bin $uncovered {
        if {abs([lindex $bin 0] - $cx) + abs([lindex $bin 1] - $cy) + $bin_size <= $limit} {
          incr count [lindex $bin 2]
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set places [lmap bin [lrange $uncovered 0 7] {format "(%.1f %.1f)" [expr {[lindex $bin 0] / double($dbu)}] [expr {[lindex $bin 1] / double($dbu)}]}]
      error "spares: [llength $uncovered] bins of cells are out of reach of every candidate, at [join $places]"
    }
    lappend centres $best
    lassign $best cx cy
    set uncovered [lmap bin $uncovered {
      expr {abs([lindex $bin 0] - $cx) + abs([lindex $bin 1] - $cy) + $bin_size <= $limit ? [continue] : $bin}
    }]
  }

  # Drop added centres, latest first, whose bins the others cover as well
  for {set index [expr {[llength $centres] - 1}]} {$index >= [llength $seeds]} {incr index -1} {
    set others [lreplace $centres $index $index]
    if {![llength [spare_uncovered_bins $bins $bin_size $limit $others]]} {
      set centres $others
    }
  }
  return $centres
}

# Return the bins, as x y count, that no centre brings within reach
proc spare_uncovered_bins {bins bin_size limit centres} {
  set uncovered {}
  dict for {key count} $bins {
    lassign [split $key ,] bx by
    set x [expr {$bx * $bin_size + $bin_size / 2}]
    set y [expr {$by * $bin_size + $bin_size / 2}]
    set covered 0
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) + $bin_size <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered [list $x $y $count]
    }
  }
  return $uncovered
}

# Return the centroid of the cells whose names match any of the patterns
proc spare_unit_centroid {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [spare_reach_cells] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [spare_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Return the centres of the bins that hold cells, or that lie within
# spare_candidate_spread bins of one inside the core where a level sets it,
# and where a group would touch none of the keep_out boxes
proc spare_candidates {bins bin_size half_row keep_out} {
  set spread [expr {[info exists ::spare_candidate_spread] ? $::spare_candidate_spread : 0}]
  set core [[ord::get_db_block] getCoreArea]
  set keys [dict create]
  dict for {key count} $bins {
    lassign [split $key ,] bx by
    for {set dx -$spread} {$dx <= $spread} {incr dx} {
      for {set dy -$spread} {$dy <= $spread} {incr dy} {
        set x [expr {($bx + $dx) * $bin_size + $bin_size / 2}]
        set y [expr {($by + $dy) * $bin_size + $bin_size / 2}]
        set inside [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
        if {($dx == 0 && $dy == 0) || $inside} {
          dict set keys [expr {$bx + $dx}],[expr {$by + $dy}] 1
        }
      }
    }
  }
  set candidates {}
  foreach key [dict keys $keys] {
    lassign [split $key ,] bx by
    set x [expr {$bx * $bin_size + $bin_size / 2}]
    set y [expr {$by * $bin_size + $bin_size / 2}]
    set blocked 0
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x + $half_row > $x0 && $x - $half_row < $x1 && $y + $bin_size > $y0 && $y - $bin_size < $y1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend candidates [list $x $y]
    }
  }
  return $candidates
}

# Insert a group at each centre
proc spare_insert {centres} {
  set index 0
  set count 0
  foreach centre $centres {
    incr count [llength [spare_insert_group $index {*}$centre]]
    incr index
  }
  puts "spares: $index groups, $count cells with their tie cells"
}

# Return the farthest that any cell stands from a whole group, in microns.
# The farthest member of a group lies on a corner of the box of the members'
# centres.
proc spare_worst_reach {} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || ![regexp "^$::spare_prefix\(g\[0-9\]+\)_" [$inst getName] -> group]} {
      continue
    }
    lassign [spare_centre $inst] x y
    if {![dict exists $boxes $group]} {
      dict set boxes $group [list $x $y $x $y]
    }
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  set worst 0
  foreach inst [spare_reach_cells] {
    lassign [spare_centre $inst] x y
    set nearest ""
    dict for {group box} $boxes {
      lassign $box x0 y0 x1 y1
      set farthest [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
      if {$nearest eq "" || $farthest < $nearest} {
        set nearest $farthest
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
  }
  return [expr {$worst / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Return the farthest, in microns, that a register of a change case stands
# from the farthest member of its count-th nearest whole group
proc spare_case_reach {patterns count} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || ![regexp "^$::spare_prefix\(g\[0-9\]+\)_" [$inst getName] -> group]} {
      continue
    }
    lassign [spare_centre $inst] x y
    if {![dict exists $boxes $group]} {
      dict set boxes $group [list $x $y $x $y]
    }
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  set worst ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    lassign [spare_centre $inst] x y
    set distances {}
    dict for {group box} $boxes {
      lassign $box x0 y0 x1 y1
      lappend distances [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    }
    set distance [lindex [lsort -integer $distances] [expr {$count - 1}]]
    if {$worst eq "" || $distance > $worst} {
      set worst $distance
    }
  }
  if {$worst eq ""} {
    error "spares: no register matches $patterns"
  }
  return [expr {$worst / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Return seeds for a change case: its registers split along the longer side
# at the median until every part lies within limit of its centroid, and count
# seeds at the centroid of each part
proc spare_case_seeds {patterns count limit} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [is_spare $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend points [spare_centre $inst]
        break
      }
    }
  }
  if {![llength $points]} {
    error "spares: no register matches $patterns"
  }
  set seeds {}
  set parts [list $points]
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $part {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set cx [expr {int($sum_x / [llength $part])}]
    set cy [expr {int($sum_y / [llength $part])}]
    set farthest 0
    foreach point $part {
      set farthest [expr {max($farthest, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
    if {$farthest <= $limit || [llength $part] == 1} {
      for {set index 0} {$index < $count} {incr index} {
        lappend seeds [list $cx $cy]
      }
      continue
    }
    set xs [lmap point $part {lindex $point 0}]
    set ys [lmap point $part {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $part]
    set half [expr {[llength $sorted] / 2}]
    lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $seeds
}
