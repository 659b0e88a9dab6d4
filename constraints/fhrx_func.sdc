# Top level fhrx, functional mode (scan_mode = 0, scan_en = 0)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk
# The divide-by-2 clock is defined on the output of the cfg_clk test clock
# mux, the first cell behind the divider register. A generated clock on the
# register's own output stops the clock tree builder. The paths between
# cfg_clk and core_clk are ordinary 2:1 paths.
set cfg_clock_mux [get_cells -filter "ref_name =~ AO22*" u_clocks.u_cfg_clock_mux.*]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects $cfg_clock_mux -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# cfg_clk_out
# The register clock is forwarded to the AXI4-Lite master, so the port
# carries a generated clock of its own and the AXI4-Lite budgets count from it.
create_generated_clock -name cfg_clk_out -master_clock cfg_clk -divide_by 1 \
  -source [get_pins -of_objects $cfg_clock_mux -filter "direction == output"] [get_ports cfg_clk_out]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]

# rx_clk0 to rx_clk7
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$port -period 6400 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 192 [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$port]
}

# Test controls
# Both are held low by the chip in functional operation, so the test clock
# muxes pass the functional clocks and scan_clk reaches nothing.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/fhrx_electrical.sdc
source /opt/signoff/sdc.tcl

# Asynchronous resets
# Each reset reaches only the asynchronously cleared stages of its reset
# synchronizers, at the top or inside a partition. The release is
# resynchronized, so the path is bounded to one period of the fastest domain
# it enters and not checked for hold. cfg_rst_n also releases the divider on
# core_clk.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 1000
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n*] 6400
set_false_path -hold -from [get_ports rx_rst_n*]

# MAC receive streams
foreach port {0 1 2 3 4 5 6 7} {
  set rx_outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$rx_outside -max 2600 [get_ports mac${port}_*]
  set_input_delay {*}$rx_outside -min 0 [get_ports mac${port}_*]
}

# Symbol timing bus
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 550 [get_ports sym_*]
set_input_delay {*}$core_outside -min 0 [get_ports sym_*]

# Drain and report streams
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" drain_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" drain_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" {drain_* rpt_*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {drain_* rpt_*}]

# AXI4-Lite register slave
# cfg_clk_out carries the forwarded clock and has no output delay: one would
# compare the clock with itself. As the source of its own clock the port is
# no data endpoint, so it needs no other bound.
set axil_outside [at_mean_arrival cfg_clk_out]
set_input_delay {*}$axil_outside -max 1000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$axil_outside -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$axil_outside -max 1000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axil_outside -min 0 [get_ports -filter "direction == output" s_axil_*]

# Scan ports
# They carry no data in this mode. Each chain keeps 10% of its domain's
# period outside, which leaves every path through the ports timed and still
# fits the wire from the south pins up to the northern partitions. Chain
# 4p + 3 of partition p is on rx_clk, the top's chain 35 on cfg_clk and
# every other chain on core_clk.
foreach port {0 1 2 3 4 5 6 7} {
  foreach chain {0 1 2 3} {
    set index [expr {4 * $port + $chain}]
    if {$chain == 3} {
      set outside [at_mean_arrival rx_clk$port]
      set budget 640
    } else {
      set outside $core_outside
      set budget 100
    }
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$index\]"]
  }
}
set_input_delay {*}$core_outside -max 100 [get_ports {scan_in[32] scan_in[33] scan_in[34]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[32] scan_in[33] scan_in[34]}]
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[32] scan_out[33] scan_out[34]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[32] scan_out[33] scan_out[34]}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 200 [get_ports {scan_in[35]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cfg_outside -max 200 [get_ports {scan_out[35]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[35]}]
