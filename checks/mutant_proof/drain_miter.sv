// Original and mutated drain side by side, on the same inputs
module drain_miter
  import fhrx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             grid_ready,
  input  logic                             drain_req_valid,
  input  logic [TAG_W-1:0]                 drain_req_tag,
  input  logic [3:0]                       drain_req_stream,
  input  logic [6:0]                       drain_req_prb,
  input  logic [6:0]                       drain_req_count,
  input  logic [1:0]                       slot_closed,
  input  logic [1:0][TAG_W-1:0]            slot_owner,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_rdata
);

  // outputs of both copies
  typedef struct packed {
    logic                                  drain_req_ready;
    logic                                  drain_valid;
    logic [63:0]                           drain_data;
    logic                                  drain_last;
    logic                                  drain_err;
    logic                                  drain_ecc_err;
    logic [NUM_BANKS-1:0]                  drain_rd;
    logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] drain_addr;
    logic                                  cnt_drain_error;
    logic [1:0]                            cnt_ecc_corrected;
    logic [1:0]                            cnt_ecc_uncorrectable;
  } drain_outputs_t;

  drain_outputs_t original;
  drain_outputs_t mutant;

  fhrx_drain u_original (
    .clk, .rst_n, .grid_ready,
    .drain_req_valid, .drain_req_ready (original.drain_req_ready),
    .drain_req_tag, .drain_req_stream, .drain_req_prb, .drain_req_count,
    .drain_valid (original.drain_valid), .drain_data (original.drain_data),
    .drain_last (original.drain_last), .drain_err (original.drain_err),
    .drain_ecc_err (original.drain_ecc_err),
    .slot_closed, .slot_owner,
    .drain_rd (original.drain_rd), .drain_addr (original.drain_addr), .bank_rdata,
    .cnt_drain_error (original.cnt_drain_error),
    .cnt_ecc_corrected (original.cnt_ecc_corrected),
    .cnt_ecc_uncorrectable (original.cnt_ecc_uncorrectable)
  );

  fhrx_drain_mutant u_mutant (
    .clk, .rst_n, .grid_ready,
    .drain_req_valid, .drain_req_ready (mutant.drain_req_ready),
    .drain_req_tag, .drain_req_stream, .drain_req_prb, .drain_req_count,
    .drain_valid (mutant.drain_valid), .drain_data (mutant.drain_data),
    .drain_last (mutant.drain_last), .drain_err (mutant.drain_err),
    .drain_ecc_err (mutant.drain_ecc_err),
    .slot_closed, .slot_owner,
    .drain_rd (mutant.drain_rd), .drain_addr (mutant.drain_addr), .bank_rdata,
    .cnt_drain_error (mutant.cnt_drain_error),
    .cnt_ecc_corrected (mutant.cnt_ecc_corrected),
    .cnt_ecc_uncorrectable (mutant.cnt_ecc_uncorrectable)
  );

  // reset in the first cycle
  // The reset is synchronous, so the first edge applies it. From then on
  // rst_n is free like every other input.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs compared in every cycle
  always_comb begin
    same_drain_req_ready: assert (original.drain_req_ready == mutant.drain_req_ready);
    same_drain_valid: assert (original.drain_valid == mutant.drain_valid);
    same_drain_data: assert (original.drain_data == mutant.drain_data);
    same_drain_last: assert (original.drain_last == mutant.drain_last);
    same_drain_err: assert (original.drain_err == mutant.drain_err);
    same_drain_ecc_err: assert (original.drain_ecc_err == mutant.drain_ecc_err);
    same_drain_rd: assert (original.drain_rd == mutant.drain_rd);
    same_drain_addr: assert (original.drain_addr == mutant.drain_addr);
    same_cnt_drain_error: assert (original.cnt_drain_error == mutant.cnt_drain_error);
    same_cnt_ecc_corrected: assert (original.cnt_ecc_corrected == mutant.cnt_ecc_corrected);
    same_cnt_ecc_uncorrectable: assert (original.cnt_ecc_uncorrectable == mutant.cnt_ecc_uncorrectable);
  end

endmodule
