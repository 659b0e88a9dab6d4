# Top level fhrx: implementation settings
include = "signoff/fhrx.limits.toml"
design = "designs/fhrx.json"

[files]
synth = "build/fhrx/synth/fhrx.v"
def = "build/fhrx/final/fhrx.def"
gds = "build/fhrx/final/fhrx.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhrx_shift.sdc"]

# Grid banks: our own model, in which a write replaces the word
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]
