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

# Reserved register bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "scan_mode"]
reason = "bits 30:20 of FLOW_ENTRY are reserved and no other partition register has them; scan_mode only selects the top's test clock muxes, which lie outside the partition"

# Clock-domain crossings of the input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.write_gray_q", "u_cdc.read_gray_q", "u_cdc.rx_live_q", "u_cdc.core_live_q", "u_cdc.rx_seen_echo_q", "u_cdc.core_seen_echo_q"]
reason = "the FIFO's Gray-coded pointers and the reset handshake flags, each through a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.g_entry[*].entry_q"]
to = ["u_cdc.dropping_q", "u_cdc.passing_q", "u_cdc.skid_q", "u_cdc.count_discard", "u_cdc.skid_count_q", "u_cdc.skid_tail_q"]
reason = "FIFO words, read on core_clk only behind the synchronized write pointer, which shows them written and stable; a marker at a frame start also decides the discard count and the skid push"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_cdc.u_rx_reset_sync.meta_q", "u_cdc.u_rx_reset_sync.sync_q"]
modes = ["func"]
reason = "the MAC-side reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q", "u_cdc.u_rx_reset_sync.meta_q", "u_cdc.u_rx_reset_sync.sync_q"]
modes = ["shift"]
reason = "in shift mode scan_clk clocks both reset synchronizers, which still take their resets only at the first two stages"
