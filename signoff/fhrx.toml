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

# The port partition, placed eight times from its routed views. The early
# run in CI, which has no routed partition, points these at the placed
# partition's views.
[vars]
partition = "build/fhrx_port/final/fhrx_port"
partition_slow = "build/fhrx_port/final/fhrx_port_slow"
partition_typical = "build/fhrx_port/final/fhrx_port_typical"
partition_fast = "build/fhrx_port/final/fhrx_port_fast"

[[macro]]
name = "fhrx_port"
lef = "$partition.lef"
gds = "$partition.gds"
lib = { slow = "$partition_slow.lib", typical = "$partition_typical.lib", fast = "$partition_fast.lib" }
model = ["rtl/fhrx_port.sv"]

# Scan ports carry no data in the functional mode; each keeps 10% of its
# chain's clock period outside, as the functional constraints give it.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# The tester gets 40% of the scan_clk period at each end in shift mode.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port and mode, the functional ports in shift mode among
# them, keeps at least the drain budget outside, with a BUFx2 driving it
# and 10 fF of wire and one input as its load.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan chains are stitched in layout: the RTL declares the scan ports with
# the outputs tied low, and the functional mode holds scan_en and scan_mode at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
