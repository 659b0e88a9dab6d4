// Original and mutated parser side by side, on the same inputs
module parse_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  sym_mu,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [3:0]  beat_bytes,
  input  logic        beat_last,
  input  logic        beat_user,
  input  logic        rec_ready
);

  // outputs of both copies
  typedef struct packed {
    logic        beat_ready;
    logic        rec_valid;
    logic [1:0]  rec_kind;
    logic [63:0] rec_data;
    logic [3:0]  rec_bytes;
    logic [15:0] rec_eaxc;
    logic [7:0]  rec_seq;
    logic [7:0]  rec_frame;
    logic [3:0]  rec_subframe;
    logic [2:0]  rec_slot;
    logic [3:0]  rec_symbol;
    logic [6:0]  rec_prb_first;
    logic [6:0]  rec_prb_count;
    logic [4:0]  rec_width;
    logic        rec_good;
    logic        count_frame_other;
  } parse_outputs_t;

  parse_outputs_t original;
  parse_outputs_t mutant;

  port_parse u_original (
    .clk, .rst_n, .sym_mu,
    .beat_valid, .beat_ready (original.beat_ready),
    .beat_data, .beat_bytes, .beat_last, .beat_user,
    .rec_valid (original.rec_valid), .rec_ready,
    .rec_kind (original.rec_kind), .rec_data (original.rec_data),
    .rec_bytes (original.rec_bytes), .rec_eaxc (original.rec_eaxc),
    .rec_seq (original.rec_seq), .rec_frame (original.rec_frame),
    .rec_subframe (original.rec_subframe), .rec_slot (original.rec_slot),
    .rec_symbol (original.rec_symbol), .rec_prb_first (original.rec_prb_first),
    .rec_prb_count (original.rec_prb_count), .rec_width (original.rec_width),
    .rec_good (original.rec_good),
    .count_frame_other (original.count_frame_other)
  );

  port_parse_mutant u_mutant (
    .clk, .rst_n, .sym_mu,
    .beat_valid, .beat_ready (mutant.beat_ready),
    .beat_data, .beat_bytes, .beat_last, .beat_user,
    .rec_valid (mutant.rec_valid), .rec_ready,
    .rec_kind (mutant.rec_kind), .rec_data (mutant.rec_data),
    .rec_bytes (mutant.rec_bytes), .rec_eaxc (mutant.rec_eaxc),
    .rec_seq (mutant.rec_seq), .rec_frame (mutant.rec_frame),
    .rec_subframe (mutant.rec_subframe), .rec_slot (mutant.rec_slot),
    .rec_symbol (mutant.rec_symbol), .rec_prb_first (mutant.rec_prb_first),
    .rec_prb_count (mutant.rec_prb_count), .rec_width (mutant.rec_width),
    .rec_good (mutant.rec_good),
    .count_frame_other (mutant.count_frame_other)
  );

  // reset in the first cycle
  // The parser has one clock and one synchronous reset, so the first edge
  // applies it. From then on rst_n is free like every other input.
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
  // rec_slot is compared only with rec_valid asserted. The empty queue shows
  // its free entry, which is written every cycle from slot_q, and slot_q may
  // change between frames (survivor 95 loads it at every header beat). The
  // flow stage registers rec_slot on every advance but uses the slot only in
  // the symbol number of a valid header record, so it never sees the value
  // shown with rec_valid low.
  always_comb begin
    same_beat_ready: assert (original.beat_ready == mutant.beat_ready);
    same_rec_valid: assert (original.rec_valid == mutant.rec_valid);
    same_rec_kind: assert (original.rec_kind == mutant.rec_kind);
    same_rec_data: assert (original.rec_data == mutant.rec_data);
    same_rec_bytes: assert (original.rec_bytes == mutant.rec_bytes);
    same_rec_eaxc: assert (original.rec_eaxc == mutant.rec_eaxc);
    same_rec_seq: assert (original.rec_seq == mutant.rec_seq);
    same_rec_frame: assert (original.rec_frame == mutant.rec_frame);
    same_rec_subframe: assert (original.rec_subframe == mutant.rec_subframe);
    same_rec_slot: assert (!original.rec_valid || original.rec_slot == mutant.rec_slot);
    same_rec_symbol: assert (original.rec_symbol == mutant.rec_symbol);
    same_rec_prb_first: assert (original.rec_prb_first == mutant.rec_prb_first);
    same_rec_prb_count: assert (original.rec_prb_count == mutant.rec_prb_count);
    same_rec_width: assert (original.rec_width == mutant.rec_width);
    same_rec_good: assert (original.rec_good == mutant.rec_good);
    same_count_frame_other: assert (original.count_frame_other == mutant.count_frame_other);
  end

  // lemmas for the induction
  // The outputs alone are not inductive, so these state what the two copies
  // share. Only slot_q and the slot field (bits 26:24) of a queue entry may
  // differ. slot_q agrees outside ST_HEAD and ST_DROP (4'd0 and 4'd8),
  // because the only other way out of ST_HEAD is the beat-3 step, where both
  // copies load it from the same beat. An entry's slot agrees while the entry
  // holds a record. The queue lemmas hold from the reset on.
  logic [1:0] entry_held;

  assign entry_held[0] = u_original.out_count_q == 2'd2
                         || (u_original.out_count_q == 2'd1 && !u_original.out_head_q);
  assign entry_held[1] = u_original.out_count_q == 2'd2
                         || (u_original.out_count_q == 2'd1 && u_original.out_head_q);

  always_comb begin
    lemma_state_q: assert (u_original.state_q == u_mutant.state_q);
    lemma_beat_index_q: assert (u_original.beat_index_q == u_mutant.beat_index_q);
    lemma_vlan_q: assert (u_original.vlan_q == u_mutant.vlan_q);
    lemma_size_q: assert (u_original.size_q == u_mutant.size_q);
    lemma_eaxc_q: assert (u_original.eaxc_q == u_mutant.eaxc_q);
    lemma_seq_q: assert (u_original.seq_q == u_mutant.seq_q);
    lemma_frame_q: assert (u_original.frame_q == u_mutant.frame_q);
    lemma_subframe_q: assert (u_original.subframe_q == u_mutant.subframe_q);
    lemma_symbol_q: assert (u_original.symbol_q == u_mutant.symbol_q);
    lemma_current_data_q: assert (u_original.current_data_q == u_mutant.current_data_q);
    lemma_current_offset_q: assert (u_original.current_offset_q == u_mutant.current_offset_q);
    lemma_current_left_q: assert (u_original.current_left_q == u_mutant.current_left_q);
    lemma_current_last_q: assert (u_original.current_last_q == u_mutant.current_last_q);
    lemma_current_user_q: assert (u_original.current_user_q == u_mutant.current_user_q);
    lemma_current_valid_q: assert (u_original.current_valid_q == u_mutant.current_valid_q);
    lemma_payload_left_q: assert (u_original.payload_left_q == u_mutant.payload_left_q);
    lemma_payload_empty_q: assert (u_original.payload_empty_q == u_mutant.payload_empty_q);
    lemma_payload_short_q: assert (u_original.payload_short_q == u_mutant.payload_short_q);
    lemma_section_header_q: assert (u_original.section_header_q == u_mutant.section_header_q);
    lemma_prb_first_q: assert (u_original.prb_first_q == u_mutant.prb_first_q);
    lemma_prb_count_q: assert (u_original.prb_count_q == u_mutant.prb_count_q);
    lemma_width_q: assert (u_original.width_q == u_mutant.width_q);
    lemma_prb_bytes_q: assert (u_original.prb_bytes_q == u_mutant.prb_bytes_q);
    lemma_section_ok_q: assert (u_original.section_ok_q == u_mutant.section_ok_q);
    lemma_section_length_q: assert (u_original.section_length_q == u_mutant.section_length_q);
    lemma_data_left_q: assert (u_original.data_left_q == u_mutant.data_left_q);
    lemma_data_final_q: assert (u_original.data_final_q == u_mutant.data_final_q);
    lemma_data_need_q: assert (u_original.data_need_q == u_mutant.data_need_q);
    lemma_out_count_q: assert (u_original.out_count_q == u_mutant.out_count_q);
    lemma_out_head_q: assert (u_original.out_head_q == u_mutant.out_head_q);
    lemma_out_tail_q: assert (u_original.out_tail_q == u_mutant.out_tail_q);
    lemma_count_frame_other: assert (u_original.count_frame_other == u_mutant.count_frame_other);
    lemma_slot_q: assert (u_original.state_q inside {4'd0, 4'd8} || u_original.slot_q == u_mutant.slot_q);
    lemma_out_count: assert (!started || u_original.out_count_q != 2'd3);
    lemma_out_pointers: assert (!started || (u_original.out_count_q == 2'd1)
                                             == (u_original.out_head_q != u_original.out_tail_q));
    lemma_entry_0: assert ({u_original.out_q[0][132:27], u_original.out_q[0][23:0]}
                           == {u_mutant.out_q[0][132:27], u_mutant.out_q[0][23:0]});
    lemma_entry_1: assert ({u_original.out_q[1][132:27], u_original.out_q[1][23:0]}
                           == {u_mutant.out_q[1][132:27], u_mutant.out_q[1][23:0]});
    lemma_entry_slot_0: assert (!entry_held[0] || u_original.out_q[0].slot == u_mutant.out_q[0].slot);
    lemma_entry_slot_1: assert (!entry_held[1] || u_original.out_q[1].slot == u_mutant.out_q[1].slot);
  end

endmodule
