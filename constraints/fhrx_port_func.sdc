# Port partition, functional mode (scan_mode = 0, scan_en = 0)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 6400 [get_ports rx_clk]
set_clock_uncertainty -setup 192 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Test controls
# Both are held low by the top in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/fhrx_port_electrical.sdc
source /opt/signoff/sdc.tcl

# Clock domain crossings
# The input FIFO crosses rx_clk and core_clk with Gray pointers and two-stage
# synchronizers, and each side's reset is synchronized into the other. The
# bound of one core_clk period keeps the pointer bits within one count of
# each other at the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Asynchronous resets
# Each reset reaches only the asynchronous clear of its synchronizer's first
# two stages. The bound is one period of the domain it enters.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] 6400
set_false_path -hold -from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]

# MAC stream on rx_clk
# The top's budget is 2.6 ns at its own pins, and it keeps 100 ps for its
# port buffer and the wire to our west edge.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 2700 [get_ports {mac_*}]
set_input_delay {*}$rx_outside -min 0 [get_ports {mac_*}]

# East side on core_clk
# A path between one of our registers and one of the top's, across the
# boundary, has 1000 - 30 = 970 ps. We keep 45% of the period for our side
# and budget the far side at 550 ps in both directions, which leaves us
# 1000 - 550 - 30 = 420 ps for clock-to-output, logic and wire. The top then
# has at least 520 ps on its side, and the two sides together stay 30 ps
# under 970 ps because both levels charge the setup uncertainty.
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {sym_* re_credit re_grid_ready cfg_req cfg_write cfg_addr* cfg_wdata*}]
set east_outputs [get_ports {re_valid re_bank* re_addr* re_data* re_tag* ev_* cfg_ack cfg_rdata*}]
set_input_delay {*}$core_outside -max 550 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 550 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Scan ports
# Chains 0 to 2 hold core_clk registers and chain 3 rx_clk registers. Their
# ports carry no data in this mode, but keep a budget so that every path out
# of the last registers stays timed.
set_input_delay {*}$core_outside -max 550 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 550 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$rx_outside -max 2700 [get_ports {scan_in[3]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_outside -max 2700 [get_ports {scan_out[3]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[3]}]
