# Spare detour at SS

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog scripts/spares/spare_path.v
link_design spare_path

create_clock -name clk -period 813
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_case_analysis 1 [get_ports {b_n b_l b_sl}]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Read the wires of this run; a run without them times the gates alone
set wire $::env(SPARE_WIRE_UM)
if {$wire ne "0"} {
  read_spef $::env(SPARE_WIRE_SPEF)
}

# Arrival at the far load's output, worst of both edges
proc arrival {flavour} {
  set worst 0
  foreach path [find_timing_paths -from [get_ports a_$flavour] -to [get_ports y_$flavour] -path_delay max -group_path_count 2 -endpoint_path_count 2] {
    set worst [expr {max($worst, [sta::time_sta_ui [$path data_arrival_time]])}]
  }
  return $worst
}

set direct [arrival n]
foreach flavour {l sl} {
  set with_spare [arrival $flavour]
  puts [format "wire %s um per net, gate %-2s: arrival %.1f ps, without spare %.1f ps, added %.1f ps" \
    $wire $flavour $with_spare $direct [expr {$with_spare - $direct}]]
}
foreach flavour {l sl} {
  foreach edge {rise fall} {
    report_checks -path_delay max -from [get_ports a_$flavour] -${edge}_through [get_pins u_${flavour}_gate/Y] \
      -to [get_ports y_$flavour] -fields {slew cap input_pins} -digits 2
  }
}
