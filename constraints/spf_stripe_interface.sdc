# Stripe tile, clock and interfaces

set_units -time ps -capacitance fF

# Clock
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbour tiles
set north_inputs [get_ports {rst_n scan_en ctl_enable ctl_context*}]
set west_inputs [get_ports {w_*}]
set east_outputs [get_ports {e_*}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drive and load the ports as a neighbour's buffer and a 10 um channel do.
# The timing views are written without the drivers.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $north_inputs $west_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_load 3 [concat $east_outputs $scan_outputs]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North controls
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min -35 $north_inputs

# Neighbour boundary. The hold budget is split between the two tiles: the
# launching tile keeps its east pins at least 25 ps after its mean clock
# arrival, and the receiving tile holds against data 21 ps before its own.
set_input_delay {*}$outside -max 440 $west_inputs
set_input_delay {*}$outside -min -21 $west_inputs
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min -25 $east_outputs

# Scan ports take the same split, because hold from the last scan flop of one
# tile to the first of the next is only live in shift
set_input_delay {*}$outside -max 440 $scan_inputs
set_input_delay {*}$outside -min -21 $scan_inputs
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min -25 $scan_outputs
