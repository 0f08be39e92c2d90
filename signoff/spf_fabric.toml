include = "signoff/spf_fabric.limits.toml"
design = "designs/spf_fabric.json"

# the tile's hand-off views; CI points this at provisional views of the placed tile
[vars]
tile_views = "build/spf_stripe/views"

[files]
synth = "build/spf_fabric/1_synth.v"
def = "build/spf_fabric/6_final.def"
gds = "build/spf_fabric/6_final.gds"

# the rate cases of rows and one-beat packets, run as a second bench of the
# same testbench, since the design's bench list already holds the twelve runs
# that a bench may have
[[extra_bench]]
top = "spf_fabric_tb"
files = ["tb/spf_fabric_tb.sv"]
plusargs = ["+test=one_beat_packets +period_ns=0.813", "+test=ack_queue_depth +period_ns=0.813"]

[[mode]]
name = "func"
sdc = ["constraints/spf_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spf_fabric_shift.sdc"]

# stream ports in shift, with the budgets of the functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports take the output stream's budget in both modes
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock and reset, driven as the stream inputs are
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

# the stripe tile, hardened, with its hand-off views
[[macro]]
name = "spf_stripe"
lef = "$tile_views/spf_stripe.lef"
gds = "build/spf_stripe/6_final.gds"
lib = { slow = "$tile_views/spf_stripe_ss.lib", typical = "$tile_views/spf_stripe_tt.lib", fast = "$tile_views/spf_stripe_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"

# scan chains are stitched after placement, through the tiles. The top's west
# segments now drive tile 0's scan inputs, which the tile reads only while
# scan_en is 1, so the comparison holds them too.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, "u_stripe0/scan_in*" = 0 }
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into eight chains through the tiles after global placement"

# rst_n is asynchronous and released through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n is the fabric's asynchronous reset, synchronized by spf_reset_sync before it reaches any other register"

# Feed points: the M9 strap segments under the SoC's bumps, which stand in a
# regular array with VDD and VSS alternating along each row
[power]
# BEGIN feed points
# Written by scripts/bump_sources.py from the bump array in flow/spf_fabric/setup.tcl
# (pitch 50 um along a row, rows 100 um apart, first bump
# at 10 29.8 um) and the M9 straps of the routed top.
# 10 VDD and 10 VSS bumps, each a 16 um pad fed at points 4 um apart
# along each strap of its net under it.
sources.VDD = [
  ["M9", 6.16, 21.80],
  ["M9", 6.16, 25.80],
  ["M9", 6.16, 29.80],
  ["M9", 6.16, 33.80],
  ["M9", 6.16, 37.80],
  ["M9", 12.16, 21.80],
  ["M9", 12.16, 25.80],
  ["M9", 12.16, 29.80],
  ["M9", 12.16, 33.80],
  ["M9", 12.16, 37.80],
  ["M9", 108.16, 21.80],
  ["M9", 108.16, 25.80],
  ["M9", 108.16, 29.80],
  ["M9", 108.16, 33.80],
  ["M9", 108.16, 37.80],
  ["M9", 114.16, 21.80],
  ["M9", 114.16, 25.80],
  ["M9", 114.16, 29.80],
  ["M9", 114.16, 33.80],
  ["M9", 114.16, 37.80],
  ["M9", 204.16, 21.80],
  ["M9", 204.16, 25.80],
  ["M9", 204.16, 29.80],
  ["M9", 204.16, 33.80],
  ["M9", 204.16, 37.80],
  ["M9", 210.16, 21.80],
  ["M9", 210.16, 25.80],
  ["M9", 210.16, 29.80],
  ["M9", 210.16, 33.80],
  ["M9", 210.16, 37.80],
  ["M9", 216.16, 21.80],
  ["M9", 216.16, 25.80],
  ["M9", 216.16, 29.80],
  ["M9", 216.16, 33.80],
  ["M9", 216.16, 37.80],
  ["M9", 306.16, 21.80],
  ["M9", 306.16, 25.80],
  ["M9", 306.16, 29.80],
  ["M9", 306.16, 33.80],
  ["M9", 306.16, 37.80],
  ["M9", 312.16, 21.80],
  ["M9", 312.16, 25.80],
  ["M9", 312.16, 29.80],
  ["M9", 312.16, 33.80],
  ["M9", 312.16, 37.80],
  ["M9", 408.16, 21.80],
  ["M9", 408.16, 25.80],
  ["M9", 408.16, 29.80],
  ["M9", 408.16, 33.80],
  ["M9", 408.16, 37.80],
  ["M9", 414.16, 21.80],
  ["M9", 414.16, 25.80],
  ["M9", 414.16, 29.80],
  ["M9", 414.16, 33.80],
  ["M9", 414.16, 37.80],
  ["M9", 54.16, 121.80],
  ["M9", 54.16, 125.80],
  ["M9", 54.16, 129.80],
  ["M9", 54.16, 133.80],
  ["M9", 54.16, 137.80],
  ["M9", 60.16, 121.80],
  ["M9", 60.16, 125.80],
  ["M9", 60.16, 129.80],
  ["M9", 60.16, 133.80],
  ["M9", 60.16, 137.80],
  ["M9", 66.16, 121.80],
  ["M9", 66.16, 125.80],
  ["M9", 66.16, 129.80],
  ["M9", 66.16, 133.80],
  ["M9", 66.16, 137.80],
  ["M9", 156.16, 121.80],
  ["M9", 156.16, 125.80],
  ["M9", 156.16, 129.80],
  ["M9", 156.16, 133.80],
  ["M9", 156.16, 137.80],
  ["M9", 162.16, 121.80],
  ["M9", 162.16, 125.80],
  ["M9", 162.16, 129.80],
  ["M9", 162.16, 133.80],
  ["M9", 162.16, 137.80],
  ["M9", 258.16, 121.80],
  ["M9", 258.16, 125.80],
  ["M9", 258.16, 129.80],
  ["M9", 258.16, 133.80],
  ["M9", 258.16, 137.80],
  ["M9", 264.16, 121.80],
  ["M9", 264.16, 125.80],
  ["M9", 264.16, 129.80],
  ["M9", 264.16, 133.80],
  ["M9", 264.16, 137.80],
  ["M9", 354.16, 121.80],
  ["M9", 354.16, 125.80],
  ["M9", 354.16, 129.80],
  ["M9", 354.16, 133.80],
  ["M9", 354.16, 137.80],
  ["M9", 360.16, 121.80],
  ["M9", 360.16, 125.80],
  ["M9", 360.16, 129.80],
  ["M9", 360.16, 133.80],
  ["M9", 360.16, 137.80],
  ["M9", 366.16, 121.80],
  ["M9", 366.16, 125.80],
  ["M9", 366.16, 129.80],
  ["M9", 366.16, 133.80],
  ["M9", 366.16, 137.80],
  ["M9", 456.16, 121.80],
  ["M9", 456.16, 125.80],
  ["M9", 456.16, 129.80],
  ["M9", 456.16, 133.80],
  ["M9", 456.16, 137.80],
  ["M9", 462.16, 121.80],
  ["M9", 462.16, 125.80],
  ["M9", 462.16, 129.80],
  ["M9", 462.16, 133.80],
  ["M9", 462.16, 137.80],
]
sources.VSS = [
  ["M9", 57.16, 21.80],
  ["M9", 57.16, 25.80],
  ["M9", 57.16, 29.80],
  ["M9", 57.16, 33.80],
  ["M9", 57.16, 37.80],
  ["M9", 63.16, 21.80],
  ["M9", 63.16, 25.80],
  ["M9", 63.16, 29.80],
  ["M9", 63.16, 33.80],
  ["M9", 63.16, 37.80],
  ["M9", 153.16, 21.80],
  ["M9", 153.16, 25.80],
  ["M9", 153.16, 29.80],
  ["M9", 153.16, 33.80],
  ["M9", 153.16, 37.80],
  ["M9", 159.16, 21.80],
  ["M9", 159.16, 25.80],
  ["M9", 159.16, 29.80],
  ["M9", 159.16, 33.80],
  ["M9", 159.16, 37.80],
  ["M9", 165.16, 21.80],
  ["M9", 165.16, 25.80],
  ["M9", 165.16, 29.80],
  ["M9", 165.16, 33.80],
  ["M9", 165.16, 37.80],
  ["M9", 255.16, 21.80],
  ["M9", 255.16, 25.80],
  ["M9", 255.16, 29.80],
  ["M9", 255.16, 33.80],
  ["M9", 255.16, 37.80],
  ["M9", 261.16, 21.80],
  ["M9", 261.16, 25.80],
  ["M9", 261.16, 29.80],
  ["M9", 261.16, 33.80],
  ["M9", 261.16, 37.80],
  ["M9", 357.16, 21.80],
  ["M9", 357.16, 25.80],
  ["M9", 357.16, 29.80],
  ["M9", 357.16, 33.80],
  ["M9", 357.16, 37.80],
  ["M9", 363.16, 21.80],
  ["M9", 363.16, 25.80],
  ["M9", 363.16, 29.80],
  ["M9", 363.16, 33.80],
  ["M9", 363.16, 37.80],
  ["M9", 453.16, 21.80],
  ["M9", 453.16, 25.80],
  ["M9", 453.16, 29.80],
  ["M9", 453.16, 33.80],
  ["M9", 453.16, 37.80],
  ["M9", 459.16, 21.80],
  ["M9", 459.16, 25.80],
  ["M9", 459.16, 29.80],
  ["M9", 459.16, 33.80],
  ["M9", 459.16, 37.80],
  ["M9", 465.16, 21.80],
  ["M9", 465.16, 25.80],
  ["M9", 465.16, 29.80],
  ["M9", 465.16, 33.80],
  ["M9", 465.16, 37.80],
  ["M9", 3.16, 121.80],
  ["M9", 3.16, 125.80],
  ["M9", 3.16, 129.80],
  ["M9", 3.16, 133.80],
  ["M9", 3.16, 137.80],
  ["M9", 9.16, 121.80],
  ["M9", 9.16, 125.80],
  ["M9", 9.16, 129.80],
  ["M9", 9.16, 133.80],
  ["M9", 9.16, 137.80],
  ["M9", 15.16, 121.80],
  ["M9", 15.16, 125.80],
  ["M9", 15.16, 129.80],
  ["M9", 15.16, 133.80],
  ["M9", 15.16, 137.80],
  ["M9", 105.16, 121.80],
  ["M9", 105.16, 125.80],
  ["M9", 105.16, 129.80],
  ["M9", 105.16, 133.80],
  ["M9", 105.16, 137.80],
  ["M9", 111.16, 121.80],
  ["M9", 111.16, 125.80],
  ["M9", 111.16, 129.80],
  ["M9", 111.16, 133.80],
  ["M9", 111.16, 137.80],
  ["M9", 207.16, 121.80],
  ["M9", 207.16, 125.80],
  ["M9", 207.16, 129.80],
  ["M9", 207.16, 133.80],
  ["M9", 207.16, 137.80],
  ["M9", 213.16, 121.80],
  ["M9", 213.16, 125.80],
  ["M9", 213.16, 129.80],
  ["M9", 213.16, 133.80],
  ["M9", 213.16, 137.80],
  ["M9", 303.16, 121.80],
  ["M9", 303.16, 125.80],
  ["M9", 303.16, 129.80],
  ["M9", 303.16, 133.80],
  ["M9", 303.16, 137.80],
  ["M9", 309.16, 121.80],
  ["M9", 309.16, 125.80],
  ["M9", 309.16, 129.80],
  ["M9", 309.16, 133.80],
  ["M9", 309.16, 137.80],
  ["M9", 315.16, 121.80],
  ["M9", 315.16, 125.80],
  ["M9", 315.16, 129.80],
  ["M9", 315.16, 133.80],
  ["M9", 315.16, 137.80],
  ["M9", 405.16, 121.80],
  ["M9", 405.16, 125.80],
  ["M9", 405.16, 129.80],
  ["M9", 405.16, 133.80],
  ["M9", 405.16, 137.80],
  ["M9", 411.16, 121.80],
  ["M9", 411.16, 125.80],
  ["M9", 411.16, 129.80],
  ["M9", 411.16, 133.80],
  ["M9", 411.16, 137.80],
]
# END feed points
