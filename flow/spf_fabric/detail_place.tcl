# Fabric top level detailed placement

source flow/common/setup.tcl
source $flow_dir/setup.tcl
load_stage 3_1_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize the global placement
detailed_placement

# Repair setup once more on the legal places, aiming past zero, since the
# first pass leaves the scan enable's long wires to the end tiles short
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

# Legalize the new cells
detailed_placement

# Insert the spare groups in free sites beside the units that a late change
# is likeliest to touch, and more wherever a cell would still be out of
# reach. No group stands over the tile row with its channels, on a memory or
# its halo, or in the keep-out.
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keep_out {}
set tile_boxes {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "spf_stripe"} {
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lappend keep_out [list [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]]
foreach blockage [$block_db getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set seeds [lmap unit $spare_units {spare_unit_centroid $unit}]
spare_insert [spare_choose_centres $seeds [expr {int($spare_reach * $dbu)}] [expr {int($spare_bin * $dbu)}] $keep_out]

# Check, and connect the supplies of the new cells
check_placement -verbose
global_connect
puts [format "spares: every cell within %.1f um of a whole group" [spare_worst_reach]]

# Time the placed design at the slow corner, with the tiles' and memories' views
estimate_parasitics -placement
report_design_area
report_stage_timing 3_place
report_stage_cells 3_place
save_stage 3_place
