# Fabric top level pins

source flow/common/setup.tcl
source $flow_dir/setup.tcl
load_stage 2_3_pdn

set block_db [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]

# Return the tracks of a layer between two coordinates that no supply wire
# on that layer covers within reach of the edge, in microns
proc free_tracks {layer_name low high edge_box} {
  set block_db [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block_db findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {int(0.1 * $::dbu)}]
  lassign $edge_box ex0 ey0 ex1 ey1
  set spans {}
  foreach net [$block_db getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box xMax] < $ex0 || [$box xMin] > $ex1 || [$box yMax] < $ey0 || [$box yMin] > $ey1} {
          continue
        }
        if {$horizontal} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track <= $low * $::dbu || $track >= $high * $::dbu} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [expr {$track / double($::dbu)}]
    }
  }
  return $free
}

# Spread pins in the order given over free tracks of a side, north to south
proc place_side {side pins layer tracks} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {($side eq "west" ? [$die xMin] : [$die xMax]) / double($::dbu)}]
  set tracks [lsort -real -decreasing $tracks]
  if {[llength $tracks] < 2 * [llength $pins]} {
    error "pins: $side edge has [llength $tracks] free $layer tracks for [llength $pins] pins"
  }
  set step [expr {double([llength $tracks]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    puts $::pin_order [format "%s %s %.3f %.3f %s" $side $layer $x $y $pin]
    incr index
  }
  puts "pins: placed [llength $pins] pins on the $side edge, on $layer"
}

# List a bus in the tiles' lane order: lane 0 north, each lane's top bit first
proc lane_bits {bus first_lane last_lane} {
  set bits {}
  for {set lane $first_lane} {$lane <= $last_lane} {incr lane} {
    for {set bit 15} {$bit >= 0} {incr bit -1} {
      lappend bits "$bus\[[expr {16 * $lane + $bit}]\]"
    }
  }
  return $bits
}

proc bus_bits {bus first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

set pin_order [open $build_dir/spf_fabric_pin_order.txt w]
puts $pin_order "# Pin order of spf_fabric, written by flow/spf_fabric/pins.tcl"
puts $pin_order "# side layer x_um y_um pin"

# Side pins run on M6 straight over the memories that stand against both
# edges, rather than climbing from M4 in the margin beside them
set side_layer M6
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set reach [expr {25 * $dbu}]

# Input stream on the west edge, lanes in the tiles' order with the handshake
# between the halves of the row and the scan inputs at the south end
set west_pins [concat [lane_bits s_axis_tdata 0 3] \
  {s_axis_tvalid s_axis_tready s_axis_tlast {s_axis_tuser[0]}} \
  [lane_bits s_axis_tdata 4 7] [bus_bits scan_in 0 7]]
set west_box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $reach}] [$die yMax]]
place_side west $west_pins $side_layer [free_tracks $side_layer $core_y0 $core_y1 $west_box]

# Output stream on the east edge in the same order
set east_pins [concat [lane_bits m_axis_tdata 0 3] \
  {m_axis_tvalid m_axis_tready m_axis_tlast} [bus_bits m_axis_tuser 0 8] \
  [lane_bits m_axis_tdata 4 7] [bus_bits scan_out 0 7]]
set east_box [list [expr {[$die xMax] - $reach}] [$die yMin] [$die xMax] [$die yMax]]
place_side east $east_pins $side_layer [free_tracks $side_layer $core_y0 $core_y1 $east_box]

# Clock at the middle of the north edge, reset and scan enable beside it
set north_layer $north_pin_layer
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north_box [list [$die xMin] [expr {[$die yMax] - $reach}] [$die xMax] [$die yMax]]
set north_tracks [free_tracks $north_layer [expr {$middle - 20}] [expr {$middle + 20}] $north_box]
set centre 0
foreach x $north_tracks {
  if {abs($x - $middle) < abs([lindex $north_tracks $centre] - $middle)} {
    set centre [lsearch -exact $north_tracks $x]
  }
}
set north_y [expr {[$die yMax] / double($dbu)}]
set index 0
foreach pin {clk rst_n scan_en} {
  set offset [expr {(($index + 1) / 2) * $north_pin_step * ($index % 2 ? -1 : 1)}]
  set x [lindex $north_tracks [expr {$centre + $offset}]]
  place_pin -pin_name $pin -layer $north_layer -location [list $x $north_y] -force_to_die_boundary
  puts $pin_order [format "north %s %.3f %.3f %s" $north_layer $x $north_y $pin]
  incr index
}
puts "pins: placed clk, rst_n and scan_en on the north edge, on $north_layer"
close $pin_order

# Every port must have a place
set unplaced 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports are not placed"
}

save_stage 2_4_pins
