# Stripe tile pins

set block_db [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]

# West pins of one lane band, north to south
proc lane_pins {lane} {
  set pins [list "scan_in\[$lane\]" "w_cond\[$lane\]"]
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend pins "w_data\[[expr {16 * $lane + $bit}]\]"
  }
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend pins "w_cfg_data\[[expr {8 * $lane + $bit}]\]"
  }
  return $pins
}

# The row and configuration controls serve every lane, so they enter in the middle bands
set middle_pins(3) {w_valid w_last w_cfg_valid}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend middle_pins(3) "w_cfg_target\[$bit\]"
}
set middle_pins(4) {}
foreach bus {w_cfg_slot w_cfg_pe} {
  for {set bit 2} {$bit >= 0} {incr bit -1} {
    lappend middle_pins(4) "$bus\[$bit\]"
  }
}

proc east_twin {pin} {
  if {[regsub {^scan_in} $pin scan_out twin]} {
    return $twin
  }
  regsub {^w_} $pin e_ twin
  return $twin
}

# Place each west pin and its east twin on one track of the band's own height
set pin_order [open $build_dir/spf_stripe_pin_order.txt w]
puts $pin_order "# Pin order of spf_stripe, written by flow/spf_stripe/pins.tcl"
puts $pin_order "# side layer x_um y_um pin"
set side_tracks [[$block_db findTrackGrid [$tech findLayer $side_pin_layer]] getGridY]
set band_height [expr {([$core yMax] - [$core yMin]) / double($lanes)}]
set west_x [expr {[$die xMin] / double($dbu)}]
set east_x [expr {[$die xMax] / double($dbu)}]
set placed_sides 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set band_top [expr {[$core yMax] - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  set tracks {}
  foreach y $side_tracks {
    if {$y > $band_bottom && $y < $band_top} {
      lappend tracks $y
    }
  }
  set tracks [lsort -integer -decreasing $tracks]
  set pins [lane_pins $lane]
  if {[info exists middle_pins($lane)]} {
    set pins [concat $pins $middle_pins($lane)]
  }
  set step [expr {double([llength $tracks]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set y [expr {[lindex $tracks [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
    place_pin -pin_name $pin -layer $side_pin_layer -location [list $west_x $y] -force_to_die_boundary
    place_pin -pin_name [east_twin $pin] -layer $side_pin_layer -location [list $east_x $y] -force_to_die_boundary
    puts $pin_order [format "west %s %.3f %.3f %s" $side_pin_layer $west_x $y $pin]
    puts $pin_order [format "east %s %.3f %.3f %s" $side_pin_layer $east_x $y [east_twin $pin]]
    incr index
    incr placed_sides 2
  }
}

# Find the M5 tracks that the power straps leave free
set strap_spans {}
foreach net [$block_db getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $north_pin_layer} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {int(0.1 * $dbu)}]
set free_tracks {}
foreach x [[$block_db findTrackGrid [$tech findLayer $north_pin_layer]] getGridX] {
  set free [expr {$x > [$core xMin] && $x < [$core xMax]}]
  foreach span $strap_spans {
    if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
      set free 0
    }
  }
  if {$free} {
    lappend free_tracks $x
  }
}

# Place clk at the middle of the north edge and the controls beside it, alternating sides
set north_pins [list clk rst_n scan_en ctl_enable]
foreach bterm [lsort -dictionary [lmap term [$block_db getBTerms] {$term getName}]] {
  if {[string match {ctl_context*} $bterm]} {
    lappend north_pins $bterm
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set centre 0
foreach x $free_tracks {
  if {abs($x - $middle) < abs([lindex $free_tracks $centre] - $middle)} {
    set centre [lsearch -exact $free_tracks $x]
  }
}
set north_y [expr {[$die yMax] / double($dbu)}]
set index 0
foreach pin $north_pins {
  set offset [expr {(($index + 1) / 2) * $north_pin_step * ($index % 2 ? -1 : 1)}]
  set x [expr {[lindex $free_tracks [expr {$centre + $offset}]] / double($dbu)}]
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $north_y] -force_to_die_boundary
  puts $pin_order [format "north %s %.3f %.3f %s" $north_pin_layer $x $north_y $pin]
  incr index
}
close $pin_order
puts "pins: placed $placed_sides side pins in $lanes lane bands and [llength $north_pins] north pins"
