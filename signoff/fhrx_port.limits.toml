# Firecrest-FHRX port partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 46000                      # twice the estimate of 23,000 at FLOW_ENTRIES = 32

[limits]
ir_drop_pct = 0.5                  # the partition's share of 2% per rail; the top takes 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks. Functional clocks in func mode, the test clock in shift mode.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Outline at the specified 58% utilization, twice as wide as tall, joined at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 7350
