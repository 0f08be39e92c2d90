# Pin order file reader

# Return a pin order file as a dict: block, die and core in um, tracks as
# {layer {axis origin pitch count}}, and rows as {side layer track offset pin twin}
proc read_pin_order {pin_file} {
  set input [open $pin_file]
  set order [dict create file $pin_file tracks {} rows {}]
  set number 0
  set field_counts {block 2 die 5 core 5 tracks 6 west 6 east 6 north 6}
  foreach line [split [read $input] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set keyword [lindex $fields 0]
    if {![dict exists $field_counts $keyword] || [llength $fields] != [dict get $field_counts $keyword]} {
      close $input
      error "pin order: line $number of $pin_file is not understood: $line"
    }
    switch $keyword {
      block { dict set order block [lindex $fields 1] }
      die { dict set order die [lrange $fields 1 end] }
      core { dict set order core [lrange $fields 1 end] }
      tracks { dict set order tracks [lindex $fields 1] [lrange $fields 2 end] }
      default { dict lappend order rows $fields }
    }
  }
  close $input
  foreach key {block die core} {
    if {![dict exists $order $key]} {
      error "pin order: $pin_file has no $key line"
    }
  }
  return $order
}

proc pin_order_microns {value dbu} {
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Return how a pin order differs from the open floorplan: block name, die,
# core, the track grid of each pin layer, each row's offset on its track, and
# the signal ports, each of which must have exactly one place
proc pin_order_mismatches {order} {
  set block_db [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set found {}
  if {[dict get $order block] ne [$block_db getName]} {
    lappend found "the file is for [dict get $order block], not [$block_db getName]"
  }
  foreach key {die core} {
    set box [expr {$key eq "die" ? [$block_db getDieArea] : [$block_db getCoreArea]}]
    set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {pin_order_microns $value $dbu}]
    if {$actual ne [dict get $order $key]} {
      lappend found "the $key is $actual um, but the file was made for [dict get $order $key]"
    }
  }
  dict for {layer_name grid_line} [dict get $order tracks] {
    lassign $grid_line axis origin pitch count
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      lappend found "the technology has no layer $layer_name"
      continue
    }
    set grid [$block_db findTrackGrid $layer]
    set tracks [lsort -integer [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]]
    set actual [list $axis [pin_order_microns [lindex $tracks 0] $dbu] \
      [pin_order_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}] $dbu] [llength $tracks]]
    if {$actual ne $grid_line} {
      lappend found "the $layer_name tracks are $actual, but the file was made for $grid_line"
    }
  }
  foreach row [dict get $order rows] {
    lassign $row side layer track offset pin
    if {![dict exists $order tracks $layer]} {
      lappend found "$pin is on $layer, which has no tracks line"
      continue
    }
    lassign [dict get $order tracks $layer] axis origin pitch
    if {abs($origin + $track * $pitch - $offset) > 0.5 / $dbu} {
      lappend found "$pin at $offset um is not on $layer track $track"
    }
  }
  set ports {}
  foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set ports [$bterm getName] 0
    }
  }
  foreach row [dict get $order rows] {
    foreach pin [lrange $row 4 5] {
      if {$pin eq "-"} {
        continue
      }
      if {![dict exists $ports $pin]} {
        lappend found "$pin is not a signal port of [$block_db getName]"
        continue
      }
      dict incr ports $pin
    }
  }
  dict for {pin count} $ports {
    if {$count != 1} {
      lappend found "$pin has $count places in the file"
    }
  }
  return $found
}
