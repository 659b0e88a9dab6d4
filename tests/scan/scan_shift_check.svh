// Pattern, shift and comparison of the scan shift testbenches. The including
// module declares scan_clk, scan_in and scan_out and includes chains.svh.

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
          pattern[chain][bit_index] = (bit_index - ALTERNATING_BITS) % WALK_SPACING == chain % WALK_SPACING;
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
    automatic int errors [CHAINS] = '{default: 0};
    automatic int unknown [CHAINS] = '{default: 0};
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
