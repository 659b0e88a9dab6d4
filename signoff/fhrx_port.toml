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


# Port budgets of the partition, derived from the top's in the plan
# (Timing budgets): the MAC inputs keep the top's 2.6 ns plus the top's
# 100 ps of buffer and wire, the east side splits each boundary path at
# 550 ps outside the partition, and the scan ports give the tester 40%
# of the scan_clk period.
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["sym_*", "re_*", "ev_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every other port and mode, the scan ports in the functional mode and the
# functional ports in shift mode among them, keeps at least the east-side
# budget, and the same driver and load.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan chains are stitched in layout: the RTL declares the scan ports with
# the outputs tied low, and the functional mode holds scan_en and scan_mode at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
