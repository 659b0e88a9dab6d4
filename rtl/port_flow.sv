// Flow stage: looks up each packet's eAxC ID in the flow table, checks its
// sequence number and receive window, and turns the parser's records into the
// token stream for the unpacker. Records pass four stages F0 to F3 that all
// hold together while F3, a two-entry token register, is full. The expected
// sequence number is updated as a good frame's end record passes the F3
// decision, with a bypass into the F2 read of the next frame. At each tick a
// close token for the previous symbol goes out behind the last frame accepted
// before the tick.
module port_flow
  import fhrx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // symbol time
  input  logic                    sym_tick,
  input  logic [SYM_W-1:0]        sym_current,
  input  logic [1:0]              sym_mu,

  // records from the parser
  input  logic                    rec_valid,
  output logic                    rec_ready,
  input  logic [1:0]              rec_kind,
  input  logic [63:0]             rec_data,
  input  logic [3:0]              rec_bytes,
  input  logic [15:0]             rec_eaxc,
  input  logic [7:0]              rec_seq,
  input  logic [7:0]              rec_frame,
  input  logic [3:0]              rec_subframe,
  input  logic [2:0]              rec_slot,
  input  logic [3:0]              rec_symbol,
  input  logic [6:0]              rec_prb_first,
  input  logic [6:0]              rec_prb_count,
  input  logic [4:0]              rec_width,
  input  logic                    rec_good,

  // tokens to the unpacker
  output logic                    tok_valid,
  input  logic                    tok_ready,
  output token_kind_t             tok_kind,
  output logic [63:0]             tok_data,
  output logic [3:0]              tok_bytes,
  output logic [3:0]              tok_stream,
  output logic [TAG_W-1:0]        tok_tag,
  output logic [6:0]              tok_prb_first,
  output logic [6:0]              tok_prb_count,
  output logic [4:0]              tok_width,
  output logic                    tok_late,
  output logic                    tok_good,

  // flow table access from the registers
  input  logic                    flow_write_entry,
  input  logic                    flow_write_seq,
  input  logic [FLOW_INDEX_W-1:0] flow_write_index,
  // FLOW_ENTRY bits 30:20 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             flow_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FLOW_INDEX_W-1:0] flow_read_index,
  output logic [31:0]             flow_read_entry,
  output logic [7:0]              flow_read_seq,

  // counter increments
  output logic                    count_frame_good,
  output logic                    count_frame_bad,
  output logic                    count_flow_miss,
  output logic                    count_seq_error,
  output logic                    count_seq_drop,
  output logic                    count_late_packet,
  output logic                    count_early_packet
);

  // record kinds from the parser
  localparam logic [1:0] REC_SECTION = 2'd0;
  localparam logic [1:0] REC_DATA = 2'd1;
  localparam logic [1:0] REC_END = 2'd2;
  localparam logic [1:0] REC_HEADER = 2'd3;

  localparam int ENTRIES = FLOW_ENTRIES;
  localparam int INDEX_W = FLOW_INDEX_W;

  // symbols per frame period at mu = 0
  localparam logic [SYM_W-1:0] SYMBOL_PERIOD = SYM_W'(35840);

  // Section and end fields ride in the low payload bits from F0 on.
  localparam int WIDTH_LSB = 0;
  localparam int COUNT_LSB = 5;
  localparam int FIRST_LSB = 12;
  localparam int GOOD_BIT = 0;

  // ------------------------------------------------------------------
  // flow table
  // ------------------------------------------------------------------

  logic [15:0]      key_q [ENTRIES];
  logic [3:0]       stream_q [ENTRIES];
  logic             enabled_q [ENTRIES];
  logic [7:0]       expected_q [ENTRIES];
  logic             table_clock;
  logic             table_clock_enable;
  logic [ENTRIES-1:0] software_hit;

  // The gate also opens in reset so that the synchronous clear reaches the table.
  assign table_clock_enable = flow_write_entry || !rst_n;

  fhrx_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_clock_enable),
    .test_en (scan_en),
    .gclk    (table_clock)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign software_hit[e] = (flow_write_entry || flow_write_seq)
                             && flow_write_index == INDEX_W'(e);

    always_ff @(posedge table_clock) begin
      if (!rst_n) begin
        key_q[e] <= '0;
        stream_q[e] <= '0;
        enabled_q[e] <= 1'b0;
      end else if (flow_write_entry && flow_write_index == INDEX_W'(e)) begin
        key_q[e] <= flow_write_data[15:0];
        stream_q[e] <= flow_write_data[19:16];
        enabled_q[e] <= flow_write_data[31];
      end
    end
  end

  assign flow_read_entry = {enabled_q[flow_read_index], 11'd0,
                            stream_q[flow_read_index], key_q[flow_read_index]};
  assign flow_read_seq = expected_q[flow_read_index];

  // ------------------------------------------------------------------
  // symbol window
  // ------------------------------------------------------------------

  // The bounds are worked out over two cycles after sym_tick, and the stage
  // moves to the new accepting symbol only when they are ready. The period is
  // registered to keep the shift by mu out of the bound arithmetic, which is
  // safe because mu is static.
  logic [SYM_W-1:0] period_q;
  logic [SYM_W-1:0] half_period;
  logic             tick_q;
  logic [SYM_W-1:0] tick_symbol_q;
  logic             bounds_ready_q;
  logic [SYM_W-1:0] bounds_symbol_q;
  logic [SYM_W-1:0] bounds_previous_q;
  logic [SYM_W-1:0] bounds_oldest_sum_q;

  always_ff @(posedge clk) begin
    period_q <= SYMBOL_PERIOD << sym_mu;
  end

  assign half_period = period_q >> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
      bounds_ready_q <= 1'b0;
    end else begin
      tick_q <= sym_tick;
      bounds_ready_q <= tick_q;
    end
    if (sym_tick) begin
      tick_symbol_q <= sym_current;
    end
    if (tick_q) begin
      bounds_symbol_q <= tick_symbol_q;
      bounds_previous_q <= tick_symbol_q == '0 ? period_q - SYM_W'(1) : tick_symbol_q - SYM_W'(1);
      bounds_oldest_sum_q <= tick_symbol_q + half_period + SYM_W'(1);
    end
  end

  // accepting symbol a, late when k lies from oldest to previous (mod M)
  logic             time_valid_q;
  logic [SYM_W-1:0] accepting_q;
  logic [SYM_W-1:0] previous_q;
  logic [SYM_W-1:0] oldest_q;
  logic             late_wraps_q;
  logic             new_symbol;

  assign new_symbol = bounds_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_valid_q <= 1'b0;
    end else if (new_symbol) begin
      time_valid_q <= 1'b1;
    end
    if (new_symbol) begin
      accepting_q <= bounds_symbol_q;
      previous_q <= bounds_previous_q;
      if (bounds_oldest_sum_q >= period_q) begin
        oldest_q <= bounds_oldest_sum_q - period_q;
        late_wraps_q <= 1'b0;
      end else begin
        oldest_q <= bounds_oldest_sum_q;
        late_wraps_q <= bounds_symbol_q != '0;
      end
    end
  end

  // pending close tokens
  logic [TAG_W-1:0] close_tag_q [2];
  logic [1:0]       close_count_q;
  logic             close_head_q;
  logic             close_tail_q;
  logic             close_push;
  logic             close_pop;

  // Two closes can wait behind one long frame. Ticks are thousands of cycles
  // apart, so a third is not queued.
  assign close_push = new_symbol && close_count_q != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_count_q <= '0;
      close_head_q <= 1'b0;
      close_tail_q <= 1'b0;
    end else begin
      close_count_q <= close_count_q + 2'(close_push) - 2'(close_pop);
      if (close_push) begin
        close_tail_q <= !close_tail_q;
      end
      if (close_pop) begin
        close_head_q <= !close_head_q;
      end
    end
    if (close_push) begin
      close_tag_q[close_tail_q] <= bounds_previous_q[TAG_W-1:0];
    end
  end

  // ------------------------------------------------------------------
  // pipeline control
  // ------------------------------------------------------------------

  logic [1:0] token_count_q;
  logic       advance;
  logic       inject_close;
  logic       advance_records;
  logic       frame_open_q;
  logic       frame_accepted_q;

  // F3 holds two tokens, so the pipeline holds on its registered fill level
  // and tok_ready only reaches the F3 read side.
  assign advance = token_count_q != 2'd2;

  // A close waits while an accepted frame has records ahead of F3.
  assign inject_close = advance && close_count_q != 2'd0 && !(frame_open_q && frame_accepted_q);
  assign advance_records = advance && !inject_close;
  assign close_pop = inject_close;
  assign rec_ready = advance_records;

  // ------------------------------------------------------------------
  // F0: records registered
  // ------------------------------------------------------------------

  logic        f0_valid_q;
  logic [1:0]  f0_kind_q;
  logic [63:0] f0_payload_q;
  logic [3:0]  f0_bytes_q;
  logic [15:0] f0_eaxc_q;
  logic [7:0]  f0_frame_q;
  logic [3:0]  f0_subframe_q;
  logic [2:0]  f0_slot_q;
  logic [3:0]  f0_symbol_q;
  logic [63:0] rec_payload;

  always_comb begin
    rec_payload = rec_data;
    case (rec_kind)
      REC_SECTION: rec_payload = 64'({rec_prb_first, rec_prb_count, rec_width});
      REC_END: rec_payload = 64'(rec_good);
      REC_HEADER: rec_payload = 64'(rec_seq);
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_valid_q <= 1'b0;
    end else if (advance_records) begin
      f0_valid_q <= rec_valid;
    end
    if (advance_records) begin
      f0_kind_q <= rec_kind;
      f0_payload_q <= rec_payload;
      f0_bytes_q <= rec_bytes;
      f0_eaxc_q <= rec_eaxc;
      f0_frame_q <= rec_frame;
      f0_subframe_q <= rec_subframe;
      f0_slot_q <= rec_slot;
      f0_symbol_q <= rec_symbol;
    end
  end

  // ------------------------------------------------------------------
  // F1: key compare, first symbol-number terms
  // ------------------------------------------------------------------

  function automatic logic [7:0] times_fourteen(input logic [3:0] value);
    return {value, 4'b0000} - {3'b000, value, 1'b0};
  endfunction

  logic               f1_valid_q;
  logic [1:0]         f1_kind_q;
  logic [63:0]        f1_payload_q;
  logic [3:0]         f1_bytes_q;
  logic [ENTRIES-1:0] f1_hit_q;
  logic [15:0]        f1_frame_term_q;
  logic [10:0]        f1_subframe_term_q;
  logic [6:0]         f1_slot_term_q;

  logic [15:0]        f1_eaxc_q;
  logic [15:0]        f1_eaxc_next;

  assign f1_eaxc_next = advance_records ? f0_eaxc_q : f1_eaxc_q;

  // A key written while the header waits in F1 is compared again, so that the
  // hit vector always matches the table at the F2 read.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_hit
    always_ff @(posedge clk) begin
      if (flow_write_entry && flow_write_index == INDEX_W'(e)) begin
        f1_hit_q[e] <= flow_write_data[31] && flow_write_data[15:0] == f1_eaxc_next;
      end else if (advance_records) begin
        f1_hit_q[e] <= enabled_q[e] && key_q[e] == f0_eaxc_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid_q <= 1'b0;
    end else if (advance_records) begin
      f1_valid_q <= f0_valid_q;
    end
    if (advance_records) begin
      f1_kind_q <= f0_kind_q;
      f1_payload_q <= f0_payload_q;
      f1_bytes_q <= f0_bytes_q;
      f1_eaxc_q <= f0_eaxc_q;
      // 140 frame + 14 subframe splits into 136 frame and 4 frame + 14 subframe
      f1_frame_term_q <= {1'b0, f0_frame_q, 7'd0} + {5'd0, f0_frame_q, 3'd0};
      f1_subframe_term_q <= {1'b0, f0_frame_q, 2'd0} + {3'd0, times_fourteen(f0_subframe_q)};
      f1_slot_term_q <= 7'(times_fourteen({1'b0, f0_slot_q})) + 7'(f0_symbol_q);
    end
  end

  // ------------------------------------------------------------------
  // F2: first hit, table read with update bypass, symbol number
  // ------------------------------------------------------------------

  logic [INDEX_W-1:0] update_index;
  logic [7:0]         update_value;
  logic               update_armed;
  logic               update_now;

  typedef struct packed {
    logic               hit;
    logic [INDEX_W-1:0] index;
    logic [3:0]         stream;
    logic [7:0]         expected;
    logic               written;
  } lookup_t;

  lookup_t lookup;

  // The first hit is chosen by a tree of two-way selections, lower index first.
  always_comb begin
    lookup_t node [ENTRIES];
    for (int e = 0; e < ENTRIES; e++) begin
      node[e].hit = f1_hit_q[e];
      node[e].index = INDEX_W'(e);
      node[e].stream = stream_q[e];
      node[e].expected = expected_q[e];
      if (update_armed && update_index == INDEX_W'(e)) begin
        node[e].expected = update_value;
      end
      node[e].written = software_hit[e];
    end
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        node[n] = node[2*n].hit ? node[2*n] : node[2*n+1];
      end
    end
    lookup = node[0];
  end

  logic               f2_valid_q;
  logic [1:0]         f2_kind_q;
  logic [63:0]        f2_payload_q;
  logic [3:0]         f2_bytes_q;
  logic               f2_hit_q;
  logic [INDEX_W-1:0] f2_index_q;
  logic [3:0]         f2_stream_q;
  logic [7:0]         f2_expected_q;
  logic               f2_written_q;
  logic [SYM_W-1:0]   f2_symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid_q <= 1'b0;
    end else if (advance_records) begin
      f2_valid_q <= f1_valid_q;
    end
    if (advance_records) begin
      f2_kind_q <= f1_kind_q;
      f2_payload_q <= f1_payload_q;
      f2_bytes_q <= f1_bytes_q;
      f2_hit_q <= lookup.hit;
      f2_index_q <= lookup.index;
      f2_stream_q <= lookup.stream;
      f2_expected_q <= lookup.expected;
      f2_written_q <= lookup.hit && lookup.written;
      f2_symbol_q <= (SYM_W'(f1_frame_term_q) << sym_mu)
                     + (SYM_W'(f1_subframe_term_q) << sym_mu)
                     + SYM_W'(f1_slot_term_q);
    end else if (software_hit[f2_index_q]) begin
      f2_written_q <= f2_hit_q;
    end
  end

  // ------------------------------------------------------------------
  // F3: decision and token register
  // ------------------------------------------------------------------

  logic [7:0] sequence_difference;
  logic       sequence_ok;
  logic       on_time;
  logic       late;
  logic       above_oldest;
  logic       below_previous;
  logic       header_decided;
  logic       end_entering;

  assign sequence_difference = f2_payload_q[7:0] - f2_expected_q;
  assign sequence_ok = f2_hit_q && !sequence_difference[7];
  assign on_time = time_valid_q && f2_symbol_q == accepting_q;
  assign above_oldest = f2_symbol_q >= oldest_q;
  assign below_previous = f2_symbol_q <= previous_q;
  assign late = time_valid_q && (late_wraps_q ? above_oldest || below_previous
                                              : above_oldest && below_previous);
  assign header_decided = advance_records && f2_valid_q && f2_kind_q == REC_HEADER;
  assign end_entering = advance_records && f2_valid_q && f2_kind_q == REC_END;

  // frame record, kept until the frame's end record has passed the decision
  logic               frame_on_time_q;
  logic               frame_late_q;
  logic               frame_sequence_ok_q;
  logic               frame_written_q;
  logic               frame_section_sent_q;
  logic [INDEX_W-1:0] frame_index_q;
  logic [3:0]         frame_stream_q;
  logic [TAG_W-1:0]   frame_tag_q;
  logic [7:0]         frame_next_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      frame_accepted_q <= 1'b0;
      frame_on_time_q <= 1'b0;
      frame_late_q <= 1'b0;
      frame_sequence_ok_q <= 1'b0;
      frame_written_q <= 1'b0;
      frame_section_sent_q <= 1'b0;
    end else if (header_decided) begin
      frame_open_q <= 1'b1;
      frame_accepted_q <= sequence_ok && (on_time || late);
      frame_on_time_q <= sequence_ok && on_time;
      frame_late_q <= sequence_ok && late;
      frame_sequence_ok_q <= sequence_ok;
      frame_written_q <= f2_written_q || (f2_hit_q && software_hit[f2_index_q]);
      frame_section_sent_q <= 1'b0;
    end else begin
      if (end_entering) begin
        frame_open_q <= 1'b0;
      end
      if (advance_records && f2_valid_q && f2_kind_q == REC_SECTION) begin
        frame_section_sent_q <= 1'b1;
      end
      if (software_hit[frame_index_q]) begin
        frame_written_q <= 1'b1;
      end
    end
    if (header_decided) begin
      frame_index_q <= f2_index_q;
      frame_stream_q <= f2_stream_q;
      frame_tag_q <= f2_symbol_q[TAG_W-1:0];
      frame_next_seq_q <= f2_payload_q[7:0] + 8'd1;
    end
  end

  // expected-sequence update as a good end record passes the decision
  assign update_armed = f2_valid_q && f2_kind_q == REC_END && f2_payload_q[GOOD_BIT]
                        && frame_open_q && frame_sequence_ok_q && !frame_written_q;
  assign update_now = update_armed && advance_records;
  assign update_index = frame_index_q;
  assign update_value = frame_next_seq_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_expected
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected_q[e] <= '0;
      end else if (flow_write_seq && flow_write_index == INDEX_W'(e)) begin
        expected_q[e] <= flow_write_data[7:0];
      end else if (update_now && update_index == INDEX_W'(e)) begin
        expected_q[e] <= update_value;
      end
    end
  end

  // F3 token register, two entries
  typedef struct packed {
    token_kind_t      kind;
    logic [63:0]      data;
    logic [3:0]       bytes;
    logic [3:0]       stream;
    logic [TAG_W-1:0] tag;
    logic [6:0]       prb_first;
    logic [6:0]       prb_count;
    logic [4:0]       width;
    logic             late;
    logic             good;
  } token_t;

  logic   f2_emit;
  token_t token_next;
  token_t token_q [2];
  token_t token_head;
  logic   token_head_q;
  logic   token_tail_q;
  logic   token_push;
  logic   token_pop;

  always_comb begin
    case (f2_kind_q)
      REC_SECTION: f2_emit = frame_accepted_q;
      REC_DATA: f2_emit = frame_on_time_q;
      REC_END: f2_emit = frame_accepted_q && (frame_section_sent_q || f2_payload_q[GOOD_BIT] || frame_late_q);
      default: f2_emit = 1'b0;
    endcase
  end

  always_comb begin
    token_next.data = f2_payload_q;
    token_next.bytes = f2_bytes_q;
    token_next.prb_first = f2_payload_q[FIRST_LSB +: 7];
    token_next.prb_count = f2_payload_q[COUNT_LSB +: 7];
    token_next.width = f2_payload_q[WIDTH_LSB +: 5];
    if (inject_close) begin
      token_next.kind = TOK_CLOSE;
      token_next.stream = 4'd0;
      token_next.tag = close_tag_q[close_head_q];
      token_next.late = 1'b0;
      token_next.good = 1'b0;
    end else begin
      case (f2_kind_q)
        REC_SECTION: token_next.kind = TOK_SECTION;
        REC_DATA: token_next.kind = TOK_DATA;
        default: token_next.kind = TOK_END;
      endcase
      token_next.stream = frame_stream_q;
      token_next.tag = frame_tag_q;
      token_next.late = frame_late_q;
      token_next.good = f2_payload_q[GOOD_BIT];
    end
  end

  assign token_push = inject_close || (advance_records && f2_valid_q && f2_emit);
  assign token_pop = tok_valid && tok_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count_q <= '0;
      token_head_q <= 1'b0;
      token_tail_q <= 1'b0;
    end else begin
      token_count_q <= token_count_q + 2'(token_push) - 2'(token_pop);
      if (token_push) begin
        token_tail_q <= !token_tail_q;
      end
      if (token_pop) begin
        token_head_q <= !token_head_q;
      end
    end
  end

  // The free tail entry is written every cycle, and the tail moves on a push.
  always_ff @(posedge clk) begin
    if (advance) begin
      token_q[token_tail_q] <= token_next;
    end
  end

  assign token_head = token_q[token_head_q];
  assign tok_valid = token_count_q != 2'd0;
  assign tok_kind = token_head.kind;
  assign tok_data = token_head.data;
  assign tok_bytes = token_head.bytes;
  assign tok_stream = token_head.stream;
  assign tok_tag = token_head.tag;
  assign tok_prb_first = token_head.prb_first;
  assign tok_prb_count = token_head.prb_count;
  assign tok_width = token_head.width;
  assign tok_late = token_head.late;
  assign tok_good = token_head.good;

  // counter increments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_flow_miss <= 1'b0;
      count_seq_error <= 1'b0;
      count_seq_drop <= 1'b0;
      count_late_packet <= 1'b0;
      count_early_packet <= 1'b0;
      count_frame_good <= 1'b0;
      count_frame_bad <= 1'b0;
    end else begin
      count_flow_miss <= header_decided && !f2_hit_q;
      count_seq_error <= header_decided && sequence_ok && sequence_difference != 8'd0;
      count_seq_drop <= header_decided && f2_hit_q && !sequence_ok;
      count_late_packet <= header_decided && sequence_ok && late;
      count_early_packet <= header_decided && sequence_ok && !on_time && !late;
      count_frame_good <= end_entering && frame_on_time_q && f2_payload_q[GOOD_BIT];
      count_frame_bad <= end_entering && frame_on_time_q && !f2_payload_q[GOOD_BIT];
    end
  end

endmodule
