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

# PLANTED FAULTS
# Each patch must make some bench run fail.
[[fault]]
patch = "tests/faults/slicer_tie.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/framing_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/command_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/adapt_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config_busy.patch"
fails = "bench"
