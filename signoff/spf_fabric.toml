include = "signoff/spf_fabric.limits.toml"
design = "designs/spf_fabric.json"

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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"

# scan chains are stitched after the floorplan; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
