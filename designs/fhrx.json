{
 "top": "fhrx",
 "files": [
  "rtl/fhrx_pkg.sv",
  "rtl/fhrx_ecc_pkg.sv",
  "rtl/fhrx_sync.sv",
  "rtl/fhrx_reset_sync.sv",
  "rtl/fhrx_clock_gate.sv",
  "rtl/port_cdc.sv",
  "rtl/port_parse.sv",
  "rtl/port_flow.sv",
  "rtl/port_unpack.sv",
  "rtl/port_bfp.sv",
  "rtl/port_out.sv",
  "rtl/port_regs.sv",
  "rtl/fhrx_port.sv",
  "rtl/fhrx_clock_mux.sv",
  "rtl/fhrx_clocks.sv",
  "rtl/fhrx_regs.sv",
  "rtl/fhrx_sym.sv",
  "rtl/grid_xbar.sv",
  "rtl/grid_bank.sv",
  "rtl/fhrx_drain.sv",
  "rtl/fhrx_tracker.sv",
  "rtl/fhrx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk0",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk1",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk2",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk3",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk4",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk5",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk6",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "rx_clk7",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fhrx_tb",
  "files": [
   "tb/fakeram7_2048x39.sv",
   "tb/fhrx_tb_pkg.sv",
   "tb/fhrx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=widths",
   "+test=sequence",
   "+test=review",
   "+test=sections",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_rx",
   "+test=registers",
   "+test=workload",
   "+test=ports"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/slot_life.m",
 "macros": [
  "fakeram7_2048x39",
  "fhrx_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fhrx/config.mk",
  "sdc": [
   "constraints/fhrx_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_drain_res_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
