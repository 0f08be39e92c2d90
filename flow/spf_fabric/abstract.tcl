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
write_verilog $out_dir/spf_fabric.v
file copy -force $build_dir/spf_fabric_pin_order.txt $out_dir/spf_fabric_pin_order.txt
puts "abstract: wrote the LEF, netlist and pin order in $out_dir"
