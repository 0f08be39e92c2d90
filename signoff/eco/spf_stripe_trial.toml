# Trial sign-off of a metal-only change: the release configuration's modes,
# ports and checks, on the trial's layout and its patched RTL

include = "signoff/spf_stripe.limits.toml"
design = "build/eco/$case/design.json"

[files]
synth = "build/eco/$case/synth/1_synth.v"
def = "build/eco/$case/$stage.def"
gds = "build/eco/$case/7_trial.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spf_stripe_shift.sdc"]

# tile port budgets against the mean clock arrival, derived for 813 ps from
# the top's flat timing; the neighbour boundary's hold budget is split, 25 ps
# in the launching tile and 21 ps in the receiving one
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [-0.021, 0.300]
output_ns = [-0.025, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# west and scan inputs come from the neighbour tile, whose outputs take 450 ps
[[timing.port]]
name = "w_*"
modes = ["func", "shift"]
input_ns = [-0.021, 0.440]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [-0.021, 0.440]

# north controls come from the top's registers and keep the whole hold budget
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.035, 0.300]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.035, 0.300]

[[timing.port]]
name = "ctl_enable"
modes = ["func"]
input_ns = [-0.035, 0.300]

[[timing.port]]
name = "ctl_context*"
modes = ["func"]
input_ns = [-0.035, 0.300]

# scan chains are stitched after the floorplan; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the target shifts right by one bit on its way through the tile
[[allow]]
what = "constant_output"
names = ["e_cfg_target[7]"]
reason = "bit 7 of the configuration target leaves every tile as 0, since each tile shifts the target right by one"
