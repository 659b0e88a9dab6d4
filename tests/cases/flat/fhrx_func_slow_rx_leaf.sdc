# Read after the functional constraints: the clock cell before one rx_clk3
# flop of u_port3 made ten times slower, which leaves that flop and its
# neighbours far behind the rest of the partition's rx_clk tree
# Expected: FAIL: rx_clk3 skew in u_port3

set flop [lindex [all_registers -clock rx_clk3 -clock_pins] 0]
foreach pin [get_pins -of_objects [get_nets -of_objects $flop]] {
  if {[get_property $pin direction] eq "output"} {
    set_timing_derate -late -cell_delay 10 [get_cells -of_objects $pin]
  }
}
