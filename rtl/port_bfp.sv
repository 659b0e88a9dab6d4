// Block floating point: mantissa shifted left by the exponent, saturated to 16 bits
module port_bfp #(
  parameter int SIDE_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // sign-extended mantissas
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [15:0]       in_i,
  input  logic [15:0]       in_q,
  input  logic [3:0]        in_exponent,
  input  logic [SIDE_W-1:0] in_side,

  // RE values
  output logic              out_valid,
  input  logic              out_ready,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic [SIDE_W-1:0] out_side
);

  localparam int COARSE_W = 16 + 12;
  localparam int FINE_W = COARSE_W + 3;

  assign in_ready = out_ready;

  // first stage: shift by a multiple of four
  logic                coarse_valid_q;
  logic [COARSE_W-1:0] coarse_i_q;
  logic [COARSE_W-1:0] coarse_q_q;
  logic [1:0]          fine_shift_q;
  logic [SIDE_W-1:0]   coarse_side_q;

  function automatic logic [COARSE_W-1:0] shift_coarse(input logic [15:0] value, input logic [1:0] quarter);
    logic [COARSE_W-1:0] extended;
    extended = COARSE_W'($signed(value));
    return extended << {quarter, 2'b00};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid_q <= 1'b0;
    end else if (out_ready) begin
      coarse_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready && in_valid) begin
      coarse_i_q <= shift_coarse(in_i, in_exponent[3:2]);
      coarse_q_q <= shift_coarse(in_q, in_exponent[3:2]);
      fine_shift_q <= in_exponent[1:0];
      coarse_side_q <= in_side;
    end
  end

  // second stage: remaining shift and saturation
  function automatic logic [15:0] shift_fine(input logic [COARSE_W-1:0] value, input logic [1:0] amount);
    logic [FINE_W-1:0] shifted;
    shifted = FINE_W'($signed(value)) << amount;

    // The result fits when every bit above bit 15 repeats the sign.
    if (shifted[FINE_W-1:15] == '0 || shifted[FINE_W-1:15] == '1) begin
      return shifted[15:0];
    end
    return shifted[FINE_W-1] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= coarse_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready && coarse_valid_q) begin
      out_i <= shift_fine(coarse_i_q, fine_shift_q);
      out_q <= shift_fine(coarse_q_q, fine_shift_q);
      out_side <= coarse_side_q;
    end
  end

endmodule
