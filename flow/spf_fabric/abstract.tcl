# Top-level abstract and netlist for integration

set build_dir $::env(BLOCK_BUILD_DIR)
set out_dir $build_dir/handoff
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $build_dir/6_final.odb

# Write the abstract, the netlist and the pin order beside the GDS
write_abstract_lef -bloat_occupied_layers $out_dir/spf_fabric.lef

# Open the monitor keep-out in the abstract's obstructions on the layers that
# the die leaves empty there, since the bloated abstract blocks every layer
# over the whole die and the SoC must place its monitor in the keep-out
source flow/spf_fabric/setup.tcl
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_x0 [expr {$die_width / 2 + $keepout_offset}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set open_layers $keepout_layers
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend open_layers [$layer getName]
  }
}
set input [open $out_dir/spf_fabric.lef]
set text [read $input]
close $input
set whole [format {RECT\s+0 0 %s %s ;} [string map {. \.} [format %g $die_width]] [string map {. \.} [format %g $die_height]]]
foreach layer $open_layers {
  set around [format "RECT 0 0 %g %g ;\n     RECT %g 0 %g %g ;\n     RECT %g %g %g %g ;" \
    $keepout_x0 $die_height $keepout_x1 $die_width $die_height $keepout_x0 $keepout_size $keepout_x1 $die_height]
  if {![regsub "(LAYER $layer ;\\s*)$whole" $text "\\1$around" text]} {
    error "abstract: no whole-die obstruction on $layer to open"
  }
}
set output [open $out_dir/spf_fabric.lef w]
puts -nonewline $output $text
close $output
puts "abstract: opened the keep-out at [format {%.2f 0 %.2f %.2f} $keepout_x0 $keepout_x1 $keepout_size] on $open_layers"
write_verilog $out_dir/spf_fabric.v
file copy -force $build_dir/spf_fabric_pin_order.txt $out_dir/spf_fabric_pin_order.txt
puts "abstract: wrote the LEF, netlist and pin order in $out_dir"
