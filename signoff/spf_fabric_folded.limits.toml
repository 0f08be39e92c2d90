# Stanchion-SPF fabric top level, folded outline: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top level's own logic
cells = 28000

# 3% per rail in all, shared with the stripe tiles; split again for the
# 1,228.8 MHz grade, whose tile current rises with its clock
[limits]
ir_drop_pct = 2.35

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and drop at the slow corner, each SRAM counting 3 mW
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# core clock, the only functional clock: the 1,228.8 MHz speed grade,
# ten times the 122.88 MHz radio base rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.813
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# input stream, from the adjacent front end
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# output stream, to the consumer across the cluster
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# one row per cycle, sustained
[[goal]]
figure = "bench_rows_per_kcycle"
min = 1000

# die at 52% starting utilization, the same core as the one-row outline
[[goal]]
figure = "die_area_um2"
max = 78586
