// Reset synchronizer: asynchronous assertion, two-stage release, then two plain
// stages that drive the domain's synchronous resets.
module fhrx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;
  logic hold_q;

  // The two asynchronously cleared stages follow the raw reset at once. Only
  // the plain stages behind them feed logic, so that both the assertion and
  // the release reach every synchronously reset flop on one clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= sync_q;
    rst_sync_n <= hold_q;
  end

endmodule
