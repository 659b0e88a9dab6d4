# Top level timed flat with its partitions, shift mode: read after
# constraints/fhrx_shift.sdc

# MAC receive clock crossings
# Inside each partition the input FIFO crosses from its rx_clk branch to its
# core_clk branch with Gray pointers and two-stage synchronizers, in this
# mode as in the functional one, so the paths keep the same bound of one
# core_clk period and no hold check. The partition's own shift constraints
# put one clock on both pins, which holds there, where both pins see the
# same edge.
# The bounds name registers, not clocks, because the scan ports are timed
# against scan_clk too, and their paths into the rx_clk branches are not
# crossings. The rx_clk registers are also listed under scan_clk, their
# master, so they are taken out of its list.
set rx_names {}
foreach port {0 1 2 3 4 5 6 7} {
  foreach register [all_registers -clock scan_rx_clk$port] {
    dict set rx_names [get_full_name $register] 1
  }
}
set core_registers {}
foreach register [all_registers -clock scan_clk] {
  if {![dict exists $rx_names [get_full_name $register]]} {
    lappend core_registers $register
  }
}
foreach port {0 1 2 3 4 5 6 7} {
  set rx_registers [all_registers -clock scan_rx_clk$port]
  set_max_delay -ignore_clock_latency -from $rx_registers -to $core_registers 1000
  set_false_path -hold -from $rx_registers -to $core_registers
  set_max_delay -ignore_clock_latency -from $core_registers -to $rx_registers 1000
  set_false_path -hold -from $core_registers -to $rx_registers
}
