# Estimated parasitics of the top

set def_file $::env(HIER_TOP_DEF)
set spef_file $::env(HIER_TOP_SPEF)

# Read the kit at the slow corner, the memories and the tile abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(HIER_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}
read_def $def_file
puts "top_parasitics: read $def_file"

# Estimate the wires from the placement as the flow does, with the clock on
# M5. The clock is defined only so that its nets take the clock figures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
create_clock -name clk -period 813 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $spef_file
puts "top_parasitics: wrote $spef_file"
