# Block synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Read the slow corner and the kit's views
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Keep the registers of the RTL by name and polarity, so that
# equivalence and sign-off pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize at the constraints' clock
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
puts "synthesis of $top written to $out_dir/1_synth.v"
