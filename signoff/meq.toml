include = "signoff/meq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/meq.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
