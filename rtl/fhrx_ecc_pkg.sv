// SEC-DED code of the grid words: (38,32) Hamming code plus overall parity
package fhrx_ecc_pkg;

  // Hamming position of each data bit, skipping the powers of two that the
  // check bits hold
  localparam logic [5:0] ECC_POSITION [32] = '{
    6'd3, 6'd5, 6'd6, 6'd7, 6'd9, 6'd10, 6'd11, 6'd12,
    6'd13, 6'd14, 6'd15, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd30, 6'd31, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38
  };

  // Data bits feeding each check bit. Check bit j covers the data bits whose
  // position has bit j set. Check bit 6 is the parity of the whole word, taken
  // straight from the data bits whose position has an even number of ones, so
  // that it is one XOR tree. The all-zero word is a valid codeword.
  localparam logic [31:0] ECC_MASK [7] = '{
    32'h56AA_AD5B,
    32'h9B33_366D,
    32'hE3C3_C78E,
    32'h03FC_07F0,
    32'h03FF_F800,
    32'hFC00_0000,
    32'h2DA6_5CB7
  };

  // Codeword: data in [31:0], check bits in [38:32]
  function automatic logic [38:0] ecc_encode(input logic [31:0] data);
    logic [6:0] check;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      check[bit_index] = ^(data & ECC_MASK[bit_index]);
    end
    return {check, data};
  endfunction

  // Syndrome: [5:0] Hamming position of a single error, [6] overall parity.
  // 0 is clean. [6] set is a single error, at position [5:0], or in check
  // bit 6 when [5:0] is 0. [6] clear with [5:0] nonzero is a double error.
  function automatic logic [6:0] ecc_syndrome(input logic [38:0] word);
    logic [6:0] syndrome;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      syndrome[bit_index] = word[32 + bit_index] ^ (^(word[31:0] & ECC_MASK[bit_index]));
    end
    syndrome[6] = ^word;
    return syndrome;
  endfunction

  // Data bits to flip for a single error; zero when clean or uncorrectable
  function automatic logic [31:0] ecc_flip(input logic [6:0] syndrome);
    logic [31:0] flip;
    for (int index = 0; index < 32; index++) begin
      flip[index] = syndrome[6] && (syndrome[5:0] == ECC_POSITION[index]);
    end
    return flip;
  endfunction

  // Double error, or a single-error syndrome that names no bit of the word
  function automatic logic ecc_uncorrectable(input logic [6:0] syndrome);
    return (!syndrome[6] && (syndrome[5:0] != 6'd0)) || (syndrome[6] && (syndrome[5:0] > 6'd38));
  endfunction

endpackage
