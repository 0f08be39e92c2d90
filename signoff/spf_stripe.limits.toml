# Stanchion-SPF stripe tile: limits from the specification

kind = "block"
kit = "asap7"

# twice the tile's 17,000 cells at six contexts, the planned size as corrected
# at the first synthesis
cells = 34000

# 3% per rail in all, shared with the top level; split again for the
# 1,228.8 MHz grade, whose tile current rises with its clock
[limits]
ir_drop_pct = 0.65

# power and drop at the slow corner
[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# row latency from west pins to east pins, in every run that measures it
[[goal]]
figure = "bench_max_stripe_latency_cycles"
max = 5

# outline of the tile at 58% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4384
