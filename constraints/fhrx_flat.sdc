# Top level timed flat with its partitions, functional mode: read after
# constraints/fhrx_func.sdc

# MAC receive clock crossings
# Each partition's input FIFO crosses its rx_clk and core_clk with Gray
# pointers and two-stage synchronizers. The bound of one core_clk period
# keeps the pointer bits within one sampling cycle of each other. These
# paths lie inside the partitions, so only flat timing sees them, and the
# partition's own constraints bound them the same way.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks core_clk] 1000
  set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$port] 1000
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$port]
}
