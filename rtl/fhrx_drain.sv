// Drain port: reads two REs per cycle out of the grid and returns them east.
// We check a request in the cycle after it is accepted and issue its first read
// in that same cycle, and then a generator issues one beat per cycle, two words
// in neighboring banks. Each word pair comes back four cycles after its read is
// issued, is steered out of the sixteen read registers and corrected before the
// output register. Slot ownership is checked again on every beat, so a beat read
// after the slot passed on carries drain_err.
module fhrx_drain
  import fhrx_pkg::*;
  import fhrx_ecc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  grid_ready,

  // requests
  input  logic                                  drain_req_valid,
  output logic                                  drain_req_ready,
  input  logic [TAG_W-1:0]                      drain_req_tag,
  input  logic [3:0]                            drain_req_stream,
  input  logic [6:0]                            drain_req_prb,
  input  logic [6:0]                            drain_req_count,

  // beats
  output logic                                  drain_valid,
  output logic [63:0]                           drain_data,
  output logic                                  drain_last,
  output logic                                  drain_err,
  output logic                                  drain_ecc_err,

  // slot owners
  input  logic [1:0]                            slot_closed,
  input  logic [1:0][TAG_W-1:0]                 slot_owner,

  // grid reads
  output logic [NUM_BANKS-1:0]                  drain_rd,
  output logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_rdata,

  // counter events
  output logic                                  cnt_drain_error,
  output logic [1:0]                            cnt_ecc_corrected,
  output logic [1:0]                            cnt_ecc_uncorrectable
);

  // Assertions start after the first reset. From a random start the reset
  // synchronizer's plain stages can show the reset asserted for one cycle
  // and then released for another, so the reset counts once it has been
  // seen low at two edges in a row.
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (rst_n === 1'b0 && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int BEATS_PER_PRB = RES_PER_PRB / 2;
  localparam int BEAT_INDEX_W = 9;
  localparam int READ_DELAY = 4;

  // request register
  logic             accept;
  logic             request_new;
  logic [TAG_W-1:0] request_tag;
  logic [3:0]       request_stream;
  logic [6:0]       request_prb;
  logic [6:0]       request_count;

  assign accept = drain_req_valid && drain_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_new <= 1'b0;
    end else begin
      request_new <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_tag <= drain_req_tag;
      request_stream <= drain_req_stream;
      request_prb <= drain_req_prb;
      request_count <= drain_req_count;
    end
  end

  // request checks
  logic [7:0] request_end;
  logic       range_ok;
  logic       owner_ok;
  logic       refused;

  assign request_end = {1'b0, request_prb} + {1'b0, request_count};
  assign range_ok = (request_count != 7'd0) && (request_end <= 8'(MAX_PRBS));
  assign owner_ok = slot_closed[request_tag[0]] && (slot_owner[request_tag[0]] == request_tag);
  assign refused = request_new && !(range_ok && owner_ok);

  // First beat: RE 12 x prb sits at word (3 x prb) / 4, and its bank is
  // ((3 x prb) mod 4) x 4 + stream, modulo 16. Eight bits hold 3 x prb for
  // every first PRB that passes the range check.
  logic [7:0] prb_triple;

  assign prb_triple = {1'b0, request_prb} + {request_prb, 1'b0};

  // beat generator
  logic                    gen_active;
  logic [TAG_W-1:0]        gen_tag;
  logic [3:0]              gen_stream;
  logic [BEAT_INDEX_W-1:0] gen_index;
  logic [2:0]              gen_phase;
  logic [6:0]              gen_prbs_left;
  logic                    gen_last;
  logic                    gen_owned;

  assign gen_last = (gen_prbs_left == 7'd1) && (gen_phase == 3'(BEATS_PER_PRB - 1));
  assign gen_owned = slot_closed[gen_tag[0]] && (slot_owner[gen_tag[0]] == gen_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else if (request_new) begin
      gen_active <= !refused;
    end else if (gen_last) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      gen_tag <= request_tag;
      gen_stream <= request_stream;
      gen_index <= {prb_triple, 1'b1};
      gen_phase <= 3'd1;
      gen_prbs_left <= request_count;
    end else if (gen_active) begin
      gen_index <= gen_index + BEAT_INDEX_W'(1);
      if (gen_phase == 3'(BEATS_PER_PRB - 1)) begin
        gen_phase <= 3'd0;
        gen_prbs_left <= gen_prbs_left - 7'd1;
      end else begin
        gen_phase <= gen_phase + 3'd1;
      end
    end
  end

  // Ready is a register, so we work it out a cycle early. It is high in a cycle
  // that is idle or that issues the last read of the request.
  logic ready_next;

  assign ready_next = grid_ready && !accept && ((!request_new && !gen_active) || refused || (gen_active && gen_last) || (gen_active && (gen_prbs_left == 7'd1) && (gen_phase == 3'(BEATS_PER_PRB - 2))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req_ready <= 1'b0;
      cnt_drain_error <= 1'b0;
    end else begin
      drain_req_ready <= ready_next;
      cnt_drain_error <= refused;
    end
  end

  // beat issued in this cycle
  logic                   issue_valid;
  logic                   issue_read;
  logic                   issue_err;
  logic                   issue_last;
  logic [3:0]             issue_bank;
  logic [BANK_ADDR_W-1:0] issue_addr;

  always_comb begin
    if (request_new) begin
      issue_valid = 1'b1;
      issue_read = !refused;
      issue_err = refused;
      issue_last = refused;
      issue_bank = {prb_triple[1:0], 2'b00} + request_stream;
      issue_addr = {request_tag[0], request_stream, prb_triple[7:2]};
    end else begin
      issue_valid = gen_active;
      issue_read = gen_active && gen_owned;
      issue_err = !gen_owned;
      issue_last = gen_last;
      issue_bank = {gen_index[2:0], 1'b0} + gen_stream;
      issue_addr = {gen_tag[0], gen_stream, gen_index[8:3]};
    end
  end

  // read registers
  logic [NUM_BANKS-1:0]   read_banks;
  logic [BANK_ADDR_W-1:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_banks <= '0;
    end else if (issue_read) begin
      read_banks <= (NUM_BANKS'(1) << issue_bank) | (NUM_BANKS'(1) << (issue_bank + 4'd1));
    end else begin
      read_banks <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_addr <= issue_addr;
    end
  end

  assign drain_rd = read_banks;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_addr
    assign drain_addr[bank] = read_addr;
  end

  // beats in flight while the banks read
  logic [READ_DELAY-1:0]      beat_valid;
  logic [READ_DELAY-1:0]      beat_err;
  logic [READ_DELAY-1:0]      beat_last;
  logic [READ_DELAY-1:0][3:0] beat_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[READ_DELAY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_err <= {beat_err[READ_DELAY-2:0], issue_err};
    beat_last <= {beat_last[READ_DELAY-2:0], issue_last};
    beat_bank <= {beat_bank[READ_DELAY-2:0], issue_bank};
  end

  // steering
  logic [3:0]        steer_bank;
  logic [WORD_W-1:0] steer_low;
  logic [WORD_W-1:0] steer_high;

  assign steer_bank = beat_bank[READ_DELAY-1];

  always_comb begin
    steer_low = '0;
    steer_high = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      steer_low |= bank_rdata[bank] & {WORD_W{steer_bank == 4'(bank)}};
      steer_high |= bank_rdata[bank] & {WORD_W{steer_bank == 4'(bank - 1)}};
    end
  end

  logic              pair_valid;
  logic              pair_err;
  logic              pair_last;
  logic [WORD_W-1:0] pair_low;
  logic [WORD_W-1:0] pair_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid[READ_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    pair_err <= beat_err[READ_DELAY-1];
    pair_last <= beat_last[READ_DELAY-1];
    pair_low <= steer_low;
    pair_high <= steer_high;
  end

  // SEC-DED
  logic [CHECK_W-1:0] syndrome_low;
  logic [CHECK_W-1:0] syndrome_high;
  logic [DATA_W-1:0]  flip_low;
  logic [DATA_W-1:0]  flip_high;
  logic               bad_low;
  logic               bad_high;
  logic               fixed_low;
  logic               fixed_high;
  logic               deliver;

  assign syndrome_low = ecc_syndrome(pair_low);
  assign syndrome_high = ecc_syndrome(pair_high);
  assign flip_low = ecc_flip(syndrome_low);
  assign flip_high = ecc_flip(syndrome_high);
  assign bad_low = ecc_uncorrectable(syndrome_low);
  assign bad_high = ecc_uncorrectable(syndrome_high);
  assign fixed_low = (syndrome_low != '0) && !bad_low;
  assign fixed_high = (syndrome_high != '0) && !bad_high;

  // Error beats carry zero data and no ECC result.
  assign deliver = pair_valid && !pair_err;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      drain_err <= 1'b0;
      drain_ecc_err <= 1'b0;
      cnt_ecc_corrected <= '0;
      cnt_ecc_uncorrectable <= '0;
    end else begin
      drain_valid <= pair_valid;
      drain_last <= pair_valid && pair_last;
      drain_err <= pair_valid && pair_err;
      drain_ecc_err <= deliver && (bad_low || bad_high);
      cnt_ecc_corrected <= deliver ? ({1'b0, fixed_low} + {1'b0, fixed_high}) : 2'd0;
      cnt_ecc_uncorrectable <= deliver ? ({1'b0, bad_low} + {1'b0, bad_high}) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      drain_data <= {pair_high[DATA_W-1:0] ^ flip_high, pair_low[DATA_W-1:0] ^ flip_low};
    end else begin
      drain_data <= '0;
    end
  end

  // first beat seven cycles after acceptance
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $past(accept, 7) |-> drain_valid);

  // a new request never meets a running one
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(request_new && gen_active));

endmodule
