// Grid bank: one SRAM macro and the read register beside its pins
module grid_bank
  import fhrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0]      wdata,
  output logic [WORD_W-1:0]      rdata
);

  logic [WORD_W-1:0] read_word;
  logic              read_done;

  fakeram7_2048x39 u_ram (
    .rd_out  (read_word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Load only after a read, because the macro's output is undefined in other cycles.
  always_ff @(posedge clk) begin
    read_done <= ce && !we;
    if (read_done) begin
      rdata <= read_word;
    end
  end

endmodule
