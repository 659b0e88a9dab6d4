// Reset synchronizer: asynchronous assertion, two-stage release, then two
// stages that drive the domain's synchronous resets.
module fhrx_reset_sync #(
  // Clear the last two stages with the reset as well, for a domain whose clock
  // can stop while its reset is held. The reset then reaches the logic before
  // the clock makes its first edge.
  parameter bit CLEAR_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;
  logic hold_q;

  // The two asynchronously cleared stages follow the raw reset at once. Only
  // the stages behind them feed logic, so that the release reaches every
  // synchronously reset flop on one clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  if (CLEAR_OUTPUT) begin : g_cleared_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_q <= 1'b0;
        rst_sync_n <= 1'b0;
      end else begin
        hold_q <= sync_q;
        rst_sync_n <= hold_q;
      end
    end
  end else begin : g_plain_output
    always_ff @(posedge clk) begin
      hold_q <= sync_q;
      rst_sync_n <= hold_q;
    end
  end

endmodule
