# Top level timed flat with its partitions, shift mode: read after
# constraints/fhrx_shift.sdc

# MAC receive clock crossings
# Inside each partition the input FIFO crosses from its rx_clk branch to its
# core_clk branch with Gray pointers and two-stage synchronizers, in this
# mode as in the functional one, so the paths keep the same bound of one
# core_clk period and no hold check. The partition's own shift constraints
# put one clock on both pins, which holds there, where both pins see the
# same edge.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay -ignore_clock_latency -from [get_clocks scan_rx_clk$port] -to [get_clocks scan_clk] 1000
  set_false_path -hold -from [get_clocks scan_rx_clk$port] -to [get_clocks scan_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_rx_clk$port] 1000
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_rx_clk$port]
}
