// Clock roots, the register clock divider and the top's reset synchronizers
module fhrx_clocks
  import fhrx_pkg::*;
(
  // clock and reset ports
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  input  logic [NUM_PORTS-1:0] rx_clk,
  input  logic                 scan_clk,
  input  logic                 scan_mode,

  // domain roots
  output logic                 core_root_clk,
  output logic                 cfg_root_clk,
  output logic [NUM_PORTS-1:0] rx_root_clk,
  output logic                 cfg_clk_out,

  // synchronized resets of the top's own logic
  output logic                 core_root_rst_n,
  output logic                 cfg_root_rst_n
);

  logic divider_rst_n;
  logic divider_sync_n;
  logic divider_q;

  // test clock muxes
  fhrx_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .scan_mode (scan_mode),
    .clk_out (core_root_clk)
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_rx_clock
    fhrx_clock_mux u_rx_clock_mux (
      .func_clk (rx_clk[port]),
      .test_clk (scan_clk),
      .scan_mode (scan_mode),
      .clk_out (rx_root_clk[port])
    );
  end

  // divide by 2
  // The divider is held only while both resets are asserted, so that the
  // register clock keeps running through a core reset or a register reset alone.
  assign divider_rst_n = core_rst_n | cfg_rst_n;

  fhrx_reset_sync u_divider_reset (
    .clk (core_root_clk),
    .rst_n (divider_rst_n),
    .rst_sync_n (divider_sync_n)
  );

  always_ff @(posedge core_root_clk) begin
    if (!divider_sync_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // The generated clock cfg_clk is defined at the output of this mux.
  fhrx_clock_mux u_cfg_clock_mux (
    .func_clk (divider_q),
    .test_clk (scan_clk),
    .scan_mode (scan_mode),
    .clk_out (cfg_root_clk)
  );

  assign cfg_clk_out = cfg_root_clk;

  // reset synchronizers
  fhrx_reset_sync u_core_reset (
    .clk (core_root_clk),
    .rst_n (core_rst_n),
    .rst_sync_n (core_root_rst_n)
  );

  // The divider stops while both resets are held, so this synchronizer clears
  // its output without a clock edge.
  fhrx_reset_sync #(.CLEAR_OUTPUT(1'b1)) u_cfg_reset (
    .clk (cfg_root_clk),
    .rst_n (cfg_rst_n),
    .rst_sync_n (cfg_root_rst_n)
  );

endmodule
