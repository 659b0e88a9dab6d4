// Test clock mux: the functional clock, or scan_clk while scan_mode is set.
// scan_mode is static in each mode, so the AND-OR cell needs no glitch protection.
module fhrx_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_sel;

  INVx1_ASAP7_75t_L u_sel_inv (
    .A (scan_mode),
    .Y (func_sel)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (func_clk),
    .A2 (func_sel),
    .B1 (test_clk),
    .B2 (scan_mode),
    .Y (clk_out)
  );

endmodule
