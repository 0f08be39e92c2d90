# Stripe tile pins

source pins/read_pin_order.tcl
set pin_file pins/spf_stripe.pins
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block_db getDieArea]

# Save the floorplan before the pins, from which make pin-order regenerates
# the pin order once the outline or the power grid changes
write_db $build_dir/2_floorplan_grid.odb

# Read the pin order and stop if it was made for another outline or grid
set order [read_pin_order $pin_file]
set mismatches [pin_order_mismatches $order]
foreach mismatch $mismatches {
  puts "pins: $mismatch"
}
if {[llength $mismatches]} {
  error "pins: $pin_file does not fit this floorplan; regenerate it with make pin-order if the floorplan was meant to change"
}

# Place each pin on its track, and each east twin on its west pin's track
set west_x [pin_order_microns [$die xMin] $dbu]
set east_x [pin_order_microns [$die xMax] $dbu]
set north_y [pin_order_microns [$die yMax] $dbu]
set placed {}
foreach row [dict get $order rows] {
  lassign $row side layer track offset pin twin
  switch $side {
    west { set location [list $west_x $offset] }
    east { set location [list $east_x $offset] }
    north { set location [list $offset $north_y] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  lappend placed $pin
  if {$twin ne "-"} {
    place_pin -pin_name $twin -layer $layer -location [list $east_x $offset] -force_to_die_boundary
    lappend placed $twin
  }
}

# Keep a copy beside the layout, which the views take
file copy -force $pin_file $build_dir/spf_stripe_pin_order.txt
puts "pins: placed [llength $placed] pins from $pin_file"
