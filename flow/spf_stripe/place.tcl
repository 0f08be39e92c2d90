# Stripe tile placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/anchor.tcl
source $flow_dir/setup.tcl
load_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Anchor the R1 registers beside the west pins and the R5 registers beside the
# east pins, each at its pin's height, so that every lane's logic gathers in its
# own band between them. Regions were not used because they fence the cells hard.
set core [[ord::get_db_block] getCoreArea]
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set anchor_inset [expr {$anchor_inset_sites * $site_width}]
set anchor_step [expr {$anchor_column_sites * $site_width}]
set west_ports [lmap term [[ord::get_db_block] getBTerms] {expr {[string match w_* [$term getName]] ? $term : [continue]}}]
set east_ports [lmap term [[ord::get_db_block] getBTerms] {expr {[string match e_* [$term getName]] ? $term : [continue]}}]
set anchors [anchor_port_flops $west_ports [expr {[$core xMin] + $anchor_inset}] $anchor_step {_r1(\\?\[|\$)}]
puts "anchor: [llength $anchors] R1 registers beside the west pins"
set east_anchors [anchor_port_flops $east_ports [expr {[$core xMax] - $anchor_inset}] [expr {-$anchor_step}] {_r5(\\?\[|\$)}]
puts "anchor: [llength $east_anchors] R5 registers beside the east pins"
lappend anchors {*}$east_anchors

# Place once without timing, so that the chains can follow the flops' places
global_placement -density $place_density

# Gather each element's registers into its lane band, keeping their order, and
# hold them there while the logic between them is placed
set band_height [expr {[$core dy] / $lanes}]
set band_registers {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^u_(pe|ctx)$lane\\." [$inst getName]] && [is_flop $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend registers $inst
    }
  }
  set band_top [expr {[$core yMax] - $lane * $band_height}]
  gather_in_band $registers [expr {int($band_top - $band_height)}] [expr {int($band_top)}]
  lappend band_registers {*}$registers
  puts "anchor: [llength $registers] registers of lane $lane in their band"
}

# Stitch one chain for each lane band, in equal shares from north to south
set flops {}
foreach inst [scan_flops] {
  lappend flops [list [lindex [$inst getLocation] 1] $inst]
}
set flops [lmap entry [lsort -integer -decreasing -index 0 $flops] {lindex $entry 1}]
set share [expr {int(ceil([llength $flops] / double($lanes)))}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set chain [lrange $flops [expr {$lane * $share}] [expr {($lane + 1) * $share - 1}]]
  set chain [scan_serpentine $chain [expr {int($scan_column_width * $dbu)}]]
  scan_stitch_chain "scan_in\[$lane\]" "scan_out\[$lane\]" $chain $scan_buffer
}
scan_remove_dangling

# Buffer the ports, so that the neighbours see one small pin load and one driver
buffer_ports

# Place again for timing, from the start
global_placement -timing_driven -density $place_density

# Free the lane registers and spread the die evenly again from where it stands,
# with the pin registers still held
release_anchors $band_registers
global_placement -timing_driven -incremental -density $place_density
release_anchors $anchors

# Repair slew, load and setup on estimated wires
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement

# Insert the spare groups in free sites, two in each lane band, and more
# wherever a cell would still be out of reach
set seeds {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [expr {int([$core yMax] - ($lane + 0.5) * $band_height)}]
  foreach fraction {0.25 0.75} {
    lappend seeds [list [expr {int([$core xMin] + $fraction * [$core dx])}] $y]
  }
}

# Move the nearest of those to each change case whose slack leaves a short
# reach, so that the group stands beside the case's register
foreach {name patterns count reach} $spare_cases {
  foreach case_seed [spare_case_seeds $patterns $count [expr {int(($reach / 2.0) * $dbu)}]] {
    set nearest 0
    set nearest_distance ""
    for {set index 0} {$index < [llength $seeds]} {incr index} {
      lassign [lindex $seeds $index] x y
      set distance [expr {abs($x - [lindex $case_seed 0]) + abs($y - [lindex $case_seed 1])}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lset seeds $nearest $case_seed
  }
}
spare_insert [spare_choose_centres $seeds [expr {int($spare_reach * $dbu)}] $dbu {}]
foreach {name patterns count reach} $spare_cases {
  set worst [spare_case_reach $patterns $count]
  puts [format "spares: case %s within %.1f um of %d groups, %.1f um allowed" $name $worst $count $reach]
  if {$worst > $reach} {
    error "spares: case $name stands [format %.1f $worst] um from its groups, over its reach of $reach um"
  }
}

# Check, and connect the supplies of the new cells
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "spares: every cell within %.1f um of a whole group" [spare_worst_reach]]

report_design_area
report_stage_timing 3_place
report_stage_cells 3_place
save_stage 3_place
