# Port partition fhrx_port: implementation settings
include = "signoff/fhrx_port.limits.toml"
design = "designs/fhrx_port.json"

[files]
synth = "build/fhrx_port/synth/fhrx_port.v"
def = "build/fhrx_port/final/fhrx_port.def"
gds = "build/fhrx_port/final/fhrx_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhrx_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhrx_port_shift.sdc"]
