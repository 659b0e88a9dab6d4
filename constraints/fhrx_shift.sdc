# Top level, scan shift mode (scan_mode = 1, scan_en switching)

# scan_clk
# The test clock muxes put scan_clk at the root of every domain, the
# partitions' clock pins included.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Each partition's rx_clk pin takes scan_clk through its own test clock mux,
# straight from the port, while its core_clk pin takes it through the
# core_clk tree some 350 ps later. The paths between the two inside the
# partition are crossings in this mode too, so each rx_clk branch is a clock
# of its own, and flat timing bounds those paths as in the functional mode.
foreach port {0 1 2 3 4 5 6 7} {
  set rx_clock_mux [get_cells -filter "ref_name =~ AO22*" u_clocks.g_rx_clock\[$port\].u_rx_clock_mux.*]
  create_generated_clock -name scan_rx_clk$port -source [get_ports scan_clk] -divide_by 1 \
    [get_pins -of_objects $rx_clock_mux -filter "direction == output"]
  set_clock_uncertainty -setup 150 [get_clocks scan_rx_clk$port]
  set_clock_uncertainty -hold 10 [get_clocks scan_rx_clk$port]
}

# cfg_clk_out carries scan_clk forwarded
create_generated_clock -name scan_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
  [get_ports cfg_clk_out]
set_clock_uncertainty -setup 150 [get_clocks scan_clk_out]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_out]

# Test controls
# scan_mode is static in this mode. scan_en stays timed, because it switches
# between shift and capture cycles.
set_case_analysis 1 [get_ports scan_mode]

source constraints/fhrx_electrical.sdc
source /opt/signoff/sdc.tcl

# Asynchronous resets
# The bound is one scan_clk period.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}] 5000
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]

# Scan ports
# The tester side gets 40% of the period at each end.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out*}]

# Functional ports
# They carry no data in this mode. They keep their functional budgets
# against scan_clk, so every path through them stays timed for hold.
set_input_delay {*}$scan_outside -max 2600 [get_ports {mac*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {mac*}]
set_input_delay {*}$scan_outside -max 550 [get_ports {sym_*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {sym_*}]
set drain_inputs [get_ports {drain_req_valid drain_req_tag* drain_req_stream* drain_req_prb* drain_req_count*}]
set drain_outputs [get_ports {drain_req_ready drain_valid drain_data* drain_last drain_err drain_ecc_err rpt_*}]
set_input_delay {*}$scan_outside -max 450 $drain_inputs
set_input_delay {*}$scan_outside -min 0 $drain_inputs
set_output_delay {*}$scan_outside -max 450 $drain_outputs
set_output_delay {*}$scan_outside -min 0 $drain_outputs
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
  s_axil_rdata* s_axil_rresp*}]
set axil_outside [at_mean_arrival scan_clk_out]
set_input_delay {*}$axil_outside -max 1000 $axi_inputs
set_input_delay {*}$axil_outside -min 0 $axi_inputs
set_output_delay {*}$axil_outside -max 1000 $axi_outputs
set_output_delay {*}$axil_outside -min 0 $axi_outputs

