# Port partition, scan shift mode (scan_mode = 1, scan_en switching)

# scan_clk
# The top's test clock muxes put scan_clk on both of our clock pins, so one
# clock enters at both.
create_clock -name scan_clk -period 5000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# scan_mode is static in this mode. scan_en stays timed, because it switches
# between shift and capture cycles.
set_case_analysis 1 [get_ports scan_mode]

source constraints/fhrx_port_electrical.sdc
source /opt/signoff/sdc.tcl

# Asynchronous resets
# The bound is one scan_clk period.
set_max_delay -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}] 5000
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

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
set_input_delay {*}$scan_outside -max 2700 [get_ports {mac_*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {mac_*}]
set east_inputs [get_ports {sym_* re_credit re_grid_ready cfg_req cfg_write cfg_addr* cfg_wdata*}]
set east_outputs [get_ports {re_valid re_bank* re_addr* re_data* re_tag* ev_* cfg_ack cfg_rdata*}]
set_input_delay {*}$scan_outside -max 550 $east_inputs
set_input_delay {*}$scan_outside -min 0 $east_inputs
set_output_delay {*}$scan_outside -max 550 $east_outputs
set_output_delay {*}$scan_outside -min 0 $east_outputs
