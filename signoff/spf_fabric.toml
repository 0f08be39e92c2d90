include = "signoff/spf_fabric.limits.toml"
design = "designs/spf_fabric.json"

# the tile's hand-off views; CI points this at provisional views of the placed tile
[vars]
tile_views = "build/spf_stripe/views"

[files]
synth = "build/spf_fabric/1_synth.v"
def = "build/spf_fabric/6_final.def"
gds = "build/spf_fabric/6_final.gds"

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

# Feed points: the M9 strap segments under the SoC's bumps, taken at a 100 um
# pitch in both directions for each net. The bump columns stand 46 um inside
# both die edges, where the memories draw most of the current, with VDD in two
# rows 50 um above and below the die's middle and VSS in the row between them.
# Each bump is taken as a 16 um pad, fed at five points along each strap of
# its net under the pad.
[power]
sources.VDD = [
  ["M9", 42.16, 21.78], ["M9", 42.16, 25.78], ["M9", 42.16, 29.78], ["M9", 42.16, 33.78], ["M9", 42.16, 37.78],
  ["M9", 48.16, 21.78], ["M9", 48.16, 25.78], ["M9", 48.16, 29.78], ["M9", 48.16, 33.78], ["M9", 48.16, 37.78],
  ["M9", 54.16, 21.78], ["M9", 54.16, 25.78], ["M9", 54.16, 29.78], ["M9", 54.16, 33.78], ["M9", 54.16, 37.78],
  ["M9", 144.16, 21.78], ["M9", 144.16, 25.78], ["M9", 144.16, 29.78], ["M9", 144.16, 33.78], ["M9", 144.16, 37.78],
  ["M9", 150.16, 21.78], ["M9", 150.16, 25.78], ["M9", 150.16, 29.78], ["M9", 150.16, 33.78], ["M9", 150.16, 37.78],
  ["M9", 240.16, 21.78], ["M9", 240.16, 25.78], ["M9", 240.16, 29.78], ["M9", 240.16, 33.78], ["M9", 240.16, 37.78],
  ["M9", 246.16, 21.78], ["M9", 246.16, 25.78], ["M9", 246.16, 29.78], ["M9", 246.16, 33.78], ["M9", 246.16, 37.78],
  ["M9", 252.16, 21.78], ["M9", 252.16, 25.78], ["M9", 252.16, 29.78], ["M9", 252.16, 33.78], ["M9", 252.16, 37.78],
  ["M9", 342.16, 21.78], ["M9", 342.16, 25.78], ["M9", 342.16, 29.78], ["M9", 342.16, 33.78], ["M9", 342.16, 37.78],
  ["M9", 348.16, 21.78], ["M9", 348.16, 25.78], ["M9", 348.16, 29.78], ["M9", 348.16, 33.78], ["M9", 348.16, 37.78],
  ["M9", 354.16, 21.78], ["M9", 354.16, 25.78], ["M9", 354.16, 29.78], ["M9", 354.16, 33.78], ["M9", 354.16, 37.78],
  ["M9", 444.16, 21.78], ["M9", 444.16, 25.78], ["M9", 444.16, 29.78], ["M9", 444.16, 33.78], ["M9", 444.16, 37.78],
  ["M9", 450.16, 21.78], ["M9", 450.16, 25.78], ["M9", 450.16, 29.78], ["M9", 450.16, 33.78], ["M9", 450.16, 37.78],
  ["M9", 42.16, 121.78], ["M9", 42.16, 125.78], ["M9", 42.16, 129.78], ["M9", 42.16, 133.78], ["M9", 42.16, 137.78],
  ["M9", 48.16, 121.78], ["M9", 48.16, 125.78], ["M9", 48.16, 129.78], ["M9", 48.16, 133.78], ["M9", 48.16, 137.78],
  ["M9", 54.16, 121.78], ["M9", 54.16, 125.78], ["M9", 54.16, 129.78], ["M9", 54.16, 133.78], ["M9", 54.16, 137.78],
  ["M9", 144.16, 121.78], ["M9", 144.16, 125.78], ["M9", 144.16, 129.78], ["M9", 144.16, 133.78], ["M9", 144.16, 137.78],
  ["M9", 150.16, 121.78], ["M9", 150.16, 125.78], ["M9", 150.16, 129.78], ["M9", 150.16, 133.78], ["M9", 150.16, 137.78],
  ["M9", 240.16, 121.78], ["M9", 240.16, 125.78], ["M9", 240.16, 129.78], ["M9", 240.16, 133.78], ["M9", 240.16, 137.78],
  ["M9", 246.16, 121.78], ["M9", 246.16, 125.78], ["M9", 246.16, 129.78], ["M9", 246.16, 133.78], ["M9", 246.16, 137.78],
  ["M9", 252.16, 121.78], ["M9", 252.16, 125.78], ["M9", 252.16, 129.78], ["M9", 252.16, 133.78], ["M9", 252.16, 137.78],
  ["M9", 342.16, 121.78], ["M9", 342.16, 125.78], ["M9", 342.16, 129.78], ["M9", 342.16, 133.78], ["M9", 342.16, 137.78],
  ["M9", 348.16, 121.78], ["M9", 348.16, 125.78], ["M9", 348.16, 129.78], ["M9", 348.16, 133.78], ["M9", 348.16, 137.78],
  ["M9", 354.16, 121.78], ["M9", 354.16, 125.78], ["M9", 354.16, 129.78], ["M9", 354.16, 133.78], ["M9", 354.16, 137.78],
  ["M9", 444.16, 121.78], ["M9", 444.16, 125.78], ["M9", 444.16, 129.78], ["M9", 444.16, 133.78], ["M9", 444.16, 137.78],
  ["M9", 450.16, 121.78], ["M9", 450.16, 125.78], ["M9", 450.16, 129.78], ["M9", 450.16, 133.78], ["M9", 450.16, 137.78],
]
sources.VSS = [
  ["M9", 39.16, 71.78], ["M9", 39.16, 75.78], ["M9", 39.16, 79.78], ["M9", 39.16, 83.78], ["M9", 39.16, 87.78],
  ["M9", 45.16, 71.78], ["M9", 45.16, 75.78], ["M9", 45.16, 79.78], ["M9", 45.16, 83.78], ["M9", 45.16, 87.78],
  ["M9", 51.16, 71.78], ["M9", 51.16, 75.78], ["M9", 51.16, 79.78], ["M9", 51.16, 83.78], ["M9", 51.16, 87.78],
  ["M9", 141.16, 71.78], ["M9", 141.16, 75.78], ["M9", 141.16, 79.78], ["M9", 141.16, 83.78], ["M9", 141.16, 87.78],
  ["M9", 147.16, 71.78], ["M9", 147.16, 75.78], ["M9", 147.16, 79.78], ["M9", 147.16, 83.78], ["M9", 147.16, 87.78],
  ["M9", 153.16, 71.78], ["M9", 153.16, 75.78], ["M9", 153.16, 79.78], ["M9", 153.16, 83.78], ["M9", 153.16, 87.78],
  ["M9", 243.16, 71.78], ["M9", 243.16, 75.78], ["M9", 243.16, 79.78], ["M9", 243.16, 83.78], ["M9", 243.16, 87.78],
  ["M9", 249.16, 71.78], ["M9", 249.16, 75.78], ["M9", 249.16, 79.78], ["M9", 249.16, 83.78], ["M9", 249.16, 87.78],
  ["M9", 339.16, 71.78], ["M9", 339.16, 75.78], ["M9", 339.16, 79.78], ["M9", 339.16, 83.78], ["M9", 339.16, 87.78],
  ["M9", 345.16, 71.78], ["M9", 345.16, 75.78], ["M9", 345.16, 79.78], ["M9", 345.16, 83.78], ["M9", 345.16, 87.78],
  ["M9", 351.16, 71.78], ["M9", 351.16, 75.78], ["M9", 351.16, 79.78], ["M9", 351.16, 83.78], ["M9", 351.16, 87.78],
  ["M9", 441.16, 71.78], ["M9", 441.16, 75.78], ["M9", 441.16, 79.78], ["M9", 441.16, 83.78], ["M9", 441.16, 87.78],
  ["M9", 447.16, 71.78], ["M9", 447.16, 75.78], ["M9", 447.16, 79.78], ["M9", 447.16, 83.78], ["M9", 447.16, 87.78],
  ["M9", 453.16, 71.78], ["M9", 453.16, 75.78], ["M9", 453.16, 79.78], ["M9", 453.16, 83.78], ["M9", 453.16, 87.78],
]
