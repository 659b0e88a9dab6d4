{
 "top": "fhrx_port",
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
  "rtl/fhrx_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
   "period_ns": 6.4,
   "target_ns": 6.4
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fhrx_tb",
  "files": [
   "rtl/fhrx_clock_mux.sv",
   "rtl/fhrx_clocks.sv",
   "rtl/fhrx_regs.sv",
   "rtl/fhrx_sym.sv",
   "rtl/grid_xbar.sv",
   "rtl/grid_bank.sv",
   "rtl/fhrx_drain.sv",
   "rtl/fhrx_tracker.sv",
   "rtl/fhrx.sv",
   "tb/fakeram7_2048x39.sv",
   "tb/fhrx_tb_pkg.sv",
   "tb/fhrx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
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
 "model": "model/flow_pipe.m",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/fhrx_port/config.mk",
  "sdc": [
   "constraints/fhrx_port_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
