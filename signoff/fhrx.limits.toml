# Firecrest-FHRX top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 1.5                  # the top's share of 2% per rail; partitions take 0.5%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 2.5    # each grid bank, for static IR drop

# Clocks. Functional clocks in func mode, the test clock in shift mode.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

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

# Port budgets in func mode, from the mean clock arrival at the port registers.
[[timing.port]]
name = ["mac*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["drain_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Outline as tall as the partition stack, joined at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 273100

# Sustained workload of the top-level bench.
[[goal]]
figure = "bench_drain_res_per_cycle"
min = 2.0

[[goal]]
figure = "bench_ingest_lost_res"
max = 0
