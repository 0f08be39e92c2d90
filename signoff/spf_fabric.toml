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
