include = "signoff/spf_stripe.limits.toml"
design = "designs/spf_stripe.json"

[files]
synth = "build/spf_stripe/1_synth.v"
def = "build/spf_stripe/6_final.def"
gds = "build/spf_stripe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spf_stripe_shift.sdc"]

# tile port budgets against the mean clock arrival, from the clock plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.035, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# scan ports in shift, with the same minimums so that hold between tiles is repaired inside the receiving tile
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.035, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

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
