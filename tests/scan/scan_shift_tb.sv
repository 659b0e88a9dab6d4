// Scan shift through every chain of the placed fhrx_port netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, from the stitch record and the netlist
  `include "chains.svh"

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // Only the test pins move. Functional inputs are held at rest.
  fhrx_port dut (
    .core_clk (scan_clk),
    .rx_clk (scan_clk),
    .core_rst_n (1'b1),
    .rx_rst_n (1'b1),
    .scan_en (1'b1),
    .scan_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .mac_tdata ('0),
    .mac_tkeep ('0),
    .mac_tlast (1'b0),
    .mac_tuser (1'b0),
    .mac_tvalid (1'b0),
    .sym_tick (1'b0),
    .sym_current ('0),
    .sym_mu ('0),
    .re_credit ('0),
    .re_grid_ready (1'b0),
    .cfg_req (1'b0),
    .cfg_write (1'b0),
    .cfg_addr ('0),
    .cfg_wdata ('0),
    .re_valid (),
    .re_bank (),
    .re_addr (),
    .re_data (),
    .re_tag (),
    .ev_valid (),
    .ev_kind (),
    .ev_tag (),
    .ev_stream (),
    .ev_mask (),
    .cfg_ack (),
    .cfg_rdata ()
  );

  `include "scan_shift_check.svh"

endmodule
