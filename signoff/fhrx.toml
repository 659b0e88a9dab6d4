# Top level fhrx: implementation settings
include = "signoff/fhrx.limits.toml"
design = "designs/fhrx.json"
# The top's timing sessions take about ten minutes each at one thread.
patience = 3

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

# In shift mode each partition's rx_clk branch of scan_clk is a clock of its
# own, with scan_clk's period and uncertainty.
[[timing.clock]]
name = ["scan_rx_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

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

# AXI4-Lite inputs that the register slave ignores, as the interface
# specification states: the byte offset within the 32-bit word, the
# protection bits, and the write strobes, since writes take the whole word
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]", "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the register slave ignores the byte offset, the protection bits and the write strobes (Firecrest-FHRX interface, Registers)"

# Reset synchronizers of the top
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocks.u_core_reset.meta_q", "u_clocks.u_core_reset.sync_q", "u_clocks.u_divider_reset.meta_q", "u_clocks.u_divider_reset.sync_q", "u_regs.u_core_reset_sync.meta_q", "u_regs.u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the core-side synchronizer, the divider's synchronizer and the register bridge's core-in-reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocks.u_cfg_reset.meta_q", "u_clocks.u_cfg_reset.sync_q", "u_clocks.u_cfg_reset.hold_q", "u_clocks.u_cfg_reset.rst_sync_n", "u_clocks.u_divider_reset.meta_q", "u_clocks.u_divider_reset.sync_q"]
modes = ["func"]
reason = "the register reset asserts asynchronously at all four stages of its synchronizer, since the register clock stops while both resets are held, and is released through it; the divider's synchronizer takes both resets"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_clocks.u_core_reset.meta_q", "u_clocks.u_core_reset.sync_q", "u_clocks.u_divider_reset.meta_q", "u_clocks.u_divider_reset.sync_q", "u_regs.u_core_reset_sync.meta_q", "u_regs.u_core_reset_sync.sync_q", "u_clocks.u_cfg_reset.meta_q", "u_clocks.u_cfg_reset.sync_q", "u_clocks.u_cfg_reset.hold_q", "u_clocks.u_cfg_reset.rst_sync_n"]
modes = ["shift"]
reason = "in shift mode scan_clk clocks every reset synchronizer, which take their resets at the first two stages, and at all four in the register side's synchronizer"
