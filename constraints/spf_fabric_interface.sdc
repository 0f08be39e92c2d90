# Fabric top level, clock and interfaces

set_units -time ps -capacitance fF

# Clock
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Stream and control ports
set input_stream [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set input_ready [get_ports s_axis_tready]
set output_stream [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set output_ready [get_ports m_axis_tready]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat $input_stream $output_ready $scan_inputs [get_ports {rst_n scan_en}]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 2 $input_ready
set_load 4 [concat $output_stream $scan_outputs]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, from the adjacent front end
set_input_delay {*}$outside -max 360 $input_stream
set_input_delay {*}$outside -min 0 $input_stream
set_output_delay {*}$outside -max 360 $input_ready
set_output_delay {*}$outside -min 0 $input_ready

# Output stream, to the consumer across the cluster
set_output_delay {*}$outside -max 450 $output_stream
set_output_delay {*}$outside -min 0 $output_stream
set_input_delay {*}$outside -max 450 $output_ready
set_input_delay {*}$outside -min 0 $output_ready

# Scan ports take the output stream's budget in both modes; shift has the slack to spare
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# scan_en is a static test control that settles cycles before a shift or a capture,
# so only its tree across the die is budgeted, not an outside path
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# rst_n is asynchronous and enters a two-flop synchronizer. Bound its wire to one
# period so that the synchronizer sees one clean edge, and drop the hold check,
# since no clock launches it. The zero input delay only marks the port as timed.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 813 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
