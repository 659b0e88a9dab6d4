# Read after the functional constraints: 6 ns of setup uncertainty on
# rx_clk3, which leaves no path of that domain enough of its 6.4 ns period
# Expected: FAIL: func SS setup rx_clk3,

set_clock_uncertainty -setup 6000 [get_clocks rx_clk3]
