# Procedures that both tops' macro placement stages share

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Return the outline that the floorplan derived, as a dictionary
proc read_outline {file} {
  set outline [dict create]
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[llength $line] > 1} {
      dict set outline [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $input
  return $outline
}

# Find macros by master, in name order
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-24s %-4s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Cut the cell rows that cross a box, so that no cell, tap or filler lands in it
proc cut_rows {box_um} {
  lassign [lmap value $box_um {um $value}] x0 y0 x1 y1
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient $direction $west_sites $step
    }
    set east_start [expr {$row_x + int(ceil(($x1 - $row_x) / double($step))) * $step}]
    set east_sites [expr {$sites - ($east_start - $row_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient $direction $east_sites $step
    }
    incr cut
  }
  return $cut
}

# Keep each channel between neighbouring tiles plain: no rows, so no cell,
# tap or filler stands in it; wires may cross. Return the channels' boxes.
proc cut_channels {tile_names} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach name $tile_names {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  dict for {y boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] - y0 west_x1 y1
      set east_x0 [lindex $boxes $index 0]
      set box [lmap value [list $west_x1 $y0 $east_x0 $y1] {expr {$value / double($::dbu)}}]
      create_blockage -region $box
      puts "macros: channel at [format {%.3f %.3f %.3f %.3f} {*}$box], [cut_rows $box] rows cut"
      lappend channels $box
    }
  }
  return $channels
}
