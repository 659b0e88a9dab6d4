// Scan shift through every chain of the placed fhrx_port netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, from the stitch record and the netlist
  `include "chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int ALTERNATING_BITS = 64;
  localparam int WALK_SPACING = 23;
  localparam int PATTERN_BITS = LONGEST + 512;
  localparam int SEARCH = 16;
  localparam int CYCLES = PATTERN_BITS + LONGEST + SEARCH;
  localparam int REPORTED = 5;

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

  // Pattern: alternating bits, then single ones walking through zeros, then
  // a pseudo-random tail. A lone one shows a chain that is a cycle short or
  // long, which alternating bits hide once the polarity also flips.
  logic pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < ALTERNATING_BITS) begin
          pattern[chain][bit_index] = bit_index[0];
        end else if (bit_index < LONGEST) begin
          pattern[chain][bit_index] = (bit_index - ALTERNATING_BITS) % WALK_SPACING == chain;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][bit_index] = lfsr[0];
        end
      end
    end
  end

  // Shift: drive on the falling edge, after sampling what the last rising
  // edge left on scan_out.
  logic observed [CHAINS][CYCLES];

  initial begin
    automatic int errors [CHAINS];
    automatic int unknown [CHAINS];
    automatic int failed = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - CHAIN_LENGTH[chain];
        observed[chain][cycle] = scan_out[chain];
        if (source >= 0 && source < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][source] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (pattern bit %0d)",
                       chain, cycle, scan_out[chain], expected, source);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] <= cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Where a chain fails, look for the length and polarity that its output
    // does follow, as a hint at the fault.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string found = "none near the stitched length";
      if (errors[chain] != 0) begin
        for (int delay = CHAIN_LENGTH[chain] - SEARCH; delay <= CHAIN_LENGTH[chain] + SEARCH; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            automatic bit agrees = 1'b1;
            for (int source = 0; source < PATTERN_BITS && agrees; source++) begin
              if (observed[chain][source + delay] !== (pattern[chain][source] ^ 1'(polarity))) begin
                agrees = 1'b0;
              end
            end
            if (agrees) begin
              found = $sformatf("%0d cycles, %s", delay, polarity ? "inverted" : "true");
            end
          end
        end
        $error("chain %0d: %0d of %0d bits wrong (%0d unknown), output follows: %s",
               chain, errors[chain], PATTERN_BITS, unknown[chain], found);
        failed++;
      end else begin
        $display("chain %0d: %0d bits out after exactly %0d cycles, %s", chain, PATTERN_BITS,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true");
      end
    end
    $display("SCAN SHIFT %s: %0d chains, %0d cycles", failed ? "FAIL" : "PASS", CHAINS, CYCLES);
    $finish;
  end

endmodule
