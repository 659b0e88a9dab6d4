// Frame parser: checks the Ethernet, eCPRI and O-RAN headers in the first four
// beats and then walks the sections through a byte window of the current beat
// and the next one. It sends the flow stage a header record, a record per
// section, the section payload realigned to byte 0 in tokens of up to 8 bytes,
// and an end record whose status is bad for tuser, truncated or malformed frames.
module port_parse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  sym_mu,

  // beats from the input FIFO
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [3:0]  beat_bytes,
  input  logic        beat_last,
  input  logic        beat_user,

  // records to the flow stage
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [1:0]  rec_kind,
  output logic [63:0] rec_data,
  output logic [3:0]  rec_bytes,
  output logic [15:0] rec_eaxc,
  output logic [7:0]  rec_seq,
  output logic [7:0]  rec_frame,
  output logic [3:0]  rec_subframe,
  output logic [2:0]  rec_slot,
  output logic [3:0]  rec_symbol,
  output logic [6:0]  rec_prb_first,
  output logic [6:0]  rec_prb_count,
  output logic [4:0]  rec_width,
  output logic        rec_good,

  output logic        count_frame_other
);

  // record kinds
  localparam logic [1:0] REC_SECTION = 2'd0;
  localparam logic [1:0] REC_DATA = 2'd1;
  localparam logic [1:0] REC_END = 2'd2;
  localparam logic [1:0] REC_HEADER = 2'd3;

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam int SECTION_HEADER_BYTES = 6;
  localparam int MAX_PRBS = 85;

  typedef enum logic [3:0] {
    ST_HEAD,
    ST_HEADER_OUT,
    ST_SECTION,
    ST_SECTION_FIELDS,
    ST_SECTION_LENGTH,
    ST_SECTION_FIT,
    ST_DATA,
    ST_PAD,
    ST_DROP
  } state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic [15:0] eaxc;
    logic [7:0]  seq;
    logic [7:0]  frame;
    logic [3:0]  subframe;
    logic [2:0]  slot;
    logic [3:0]  symbol;
    logic [6:0]  prb_first;
    logic [6:0]  prb_count;
    logic [4:0]  width;
    logic        good;
  } record_t;

  // eCPRI common header byte 0: revision 1, concatenation 0
  function automatic logic ecpri_revision_ok(input logic [3:0] revision, input logic concatenation);
    return revision == 4'd1 && !concatenation;
  endfunction

  // O-RAN byte 0: uplink, payload version 1
  function automatic logic application_ok(input logic [3:0] value);
    return value == 4'd1;
  endfunction

  // subframe, slot and symbol from the two timing bytes
  function automatic logic timing_ok(input logic [7:0] high, input logic [7:0] low,
                                     input logic [1:0] mu);
    logic [5:0] slot;
    slot = {high[3:0], low[7:6]};
    return high[7:4] < 4'd10 && (slot >> mu) == 6'd0 && low[5:0] < 6'd14;
  endfunction

  state_t state_q;

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------

  // header fields
  logic [1:0]  beat_index_q;
  logic        vlan_q;
  logic [15:0] size_q;
  logic [15:0] eaxc_q;
  logic [7:0]  seq_q;
  logic [7:0]  frame_q;
  logic [3:0]  subframe_q;
  logic [2:0]  slot_q;
  logic [3:0]  symbol_q;

  // byte window: the current beat, the offset of its next byte and the bytes left
  logic [63:0] current_data_q;
  logic [2:0]  current_offset_q;
  logic [3:0]  current_left_q;
  logic        current_last_q;
  logic        current_user_q;
  logic        current_valid_q;

  // sections
  logic [15:0] payload_left_q;
  logic        payload_empty_q;
  logic        payload_short_q;
  logic [35:8] section_header_q;
  logic [6:0]  prb_first_q;
  logic [6:0]  prb_count_q;
  logic [4:0]  width_q;
  logic [5:0]  prb_bytes_q;
  logic        section_ok_q;
  logic [12:0] section_length_q;
  logic [12:0] data_left_q;
  logic        data_final_q;
  logic [3:0]  data_need_q;

  // output queue
  record_t     out_q [2];
  logic [1:0]  out_count_q;
  logic        out_head_q;
  logic        out_tail_q;

  // ------------------------------------------------------------------
  // next state
  // ------------------------------------------------------------------

  state_t      state_d;
  logic [1:0]  beat_index_d;
  logic        vlan_d;
  logic [15:0] size_d;
  logic [15:0] eaxc_d;
  logic [7:0]  seq_d;
  logic [7:0]  frame_d;
  logic [3:0]  subframe_d;
  logic [2:0]  slot_d;
  logic [3:0]  symbol_d;
  logic [2:0]  current_offset_d;
  logic [3:0]  current_left_d;
  logic        current_last_d;
  logic        current_user_d;
  logic        current_valid_d;
  logic [15:0] payload_left_d;
  logic [12:0] data_left_d;
  logic        data_final_d;
  logic [3:0]  data_need_d;
  logic        other_d;

  logic        out_space;
  logic        push;
  record_t     push_record;
  logic        fill;
  logic        take;

  // window over the current and the incoming beat
  logic [63:0]  window;
  logic [3:0]   need;
  logic         spill;
  logic [4:0]   bytes_available;
  logic         short_frame;
  logic [3:0]   spill_bytes;
  logic [3:0]   left_after;

  assign window = 64'({beat_data, current_data_q} >> {current_offset_q, 3'b000});
  assign need = state_q == ST_SECTION ? 4'(SECTION_HEADER_BYTES) : data_need_q;
  assign spill = need > current_left_q;
  assign bytes_available = 5'(current_left_q) + 5'(beat_bytes);
  assign short_frame = spill && (current_last_q || (beat_valid && beat_last && bytes_available < 5'(need)));
  assign spill_bytes = need - current_left_q;
  assign left_after = current_left_q - need;

  // header beat checks
  logic [7:0]  beat_byte [8];
  logic [15:0] type_field;
  logic [15:0] vlan_type_field;
  logic        header_beat_ok;
  logic        header_too_short;

  for (genvar i = 0; i < 8; i++) begin : g_beat_byte
    assign beat_byte[i] = beat_data[8*i +: 8];
  end

  assign type_field = {beat_byte[4], beat_byte[5]};
  assign vlan_type_field = {beat_byte[0], beat_byte[1]};

  always_comb begin
    header_beat_ok = 1'b1;
    header_too_short = beat_last;
    case (beat_index_q)
      2'd1: begin
        if (type_field == ETHERTYPE_ECPRI) begin
          header_beat_ok = ecpri_revision_ok(beat_byte[6][7:4], beat_byte[6][0])
                           && beat_byte[7] == 8'd0;
        end else begin
          header_beat_ok = type_field == ETHERTYPE_VLAN;
        end
      end
      2'd2: begin
        if (vlan_q) begin
          header_beat_ok = vlan_type_field == ETHERTYPE_ECPRI
                           && ecpri_revision_ok(beat_byte[2][7:4], beat_byte[2][0])
                           && beat_byte[3] == 8'd0
                           && {beat_byte[4], beat_byte[5]} >= 16'd8;
        end else begin
          header_beat_ok = {beat_byte[0], beat_byte[1]} >= 16'd8
                           && beat_byte[5] == 8'h80
                           && application_ok(beat_byte[6][7:4]);
        end
      end
      2'd3: begin
        if (vlan_q) begin
          header_beat_ok = beat_byte[1] == 8'h80
                           && application_ok(beat_byte[2][7:4])
                           && timing_ok(beat_byte[4], beat_byte[5], sym_mu);
          header_too_short = beat_bytes < 4'd6;
        end else begin
          header_beat_ok = timing_ok(beat_byte[0], beat_byte[1], sym_mu);
          header_too_short = beat_bytes < 4'd2;
        end
      end
      default: begin
      end
    endcase
  end

  // section header fields, big-endian in the window: bits 35:8 are bytes 1 to 4
  logic [35:8] section_bytes;

  assign section_bytes = {window[11:8], window[23:16], window[31:24], window[39:32]};

  logic [9:0]  field_start;
  logic [7:0]  field_count;
  logic [3:0]  field_width;
  logic [4:0]  width_value;
  logic [5:0]  prb_bytes;
  logic        fields_ok;

  assign field_start = section_header_q[33:24];
  assign field_count = section_header_q[23:16];
  assign field_width = section_header_q[15:12];
  assign width_value = field_width == 4'd0 ? 5'd16 : {1'b0, field_width};
  assign prb_bytes = 6'(3 * width_value + 1);
  assign fields_ok = !section_header_q[35]
                     && !section_header_q[34]
                     && section_header_q[11:8] == 4'd1
                     && (field_width == 4'd0 || field_width >= 4'd8)
                     && field_count != 8'd0
                     && field_count <= 8'(MAX_PRBS)
                     && field_start < 10'(MAX_PRBS);

  logic [16:0] payload_after_section;

  assign payload_after_section = {1'b0, payload_left_q} - {4'd0, section_length_q};

  always_comb begin
    state_d = state_q;
    beat_index_d = beat_index_q;
    vlan_d = vlan_q;
    size_d = size_q;
    eaxc_d = eaxc_q;
    seq_d = seq_q;
    frame_d = frame_q;
    subframe_d = subframe_q;
    slot_d = slot_q;
    symbol_d = symbol_q;
    current_offset_d = current_offset_q;
    current_left_d = current_left_q;
    current_last_d = current_last_q;
    current_user_d = current_user_q;
    current_valid_d = current_valid_q;
    payload_left_d = payload_left_q;
    data_left_d = data_left_q;
    data_final_d = data_final_q;
    data_need_d = data_need_q;
    other_d = 1'b0;
    beat_ready = 1'b0;
    push = 1'b0;
    fill = 1'b0;
    take = 1'b0;

    push_record.kind = REC_DATA;
    push_record.data = window;
    push_record.bytes = need;
    push_record.eaxc = eaxc_q;
    push_record.seq = seq_q;
    push_record.frame = frame_q;
    push_record.subframe = subframe_q;
    push_record.slot = slot_q;
    push_record.symbol = symbol_q;
    push_record.prb_first = prb_first_q;
    push_record.prb_count = prb_count_q;
    push_record.width = width_q;
    push_record.good = 1'b0;

    case (state_q)

      // Ethernet, eCPRI and application headers
      ST_HEAD: begin
        beat_ready = 1'b1;
        if (beat_valid) begin
          beat_index_d = beat_index_q + 2'd1;
          case (beat_index_q)
            2'd1: begin
              vlan_d = type_field == ETHERTYPE_VLAN;
            end
            2'd2: begin
              if (vlan_q) begin
                size_d = {beat_byte[4], beat_byte[5]};
                eaxc_d = {beat_byte[6], beat_byte[7]};
              end else begin
                size_d = {beat_byte[0], beat_byte[1]};
                eaxc_d = {beat_byte[2], beat_byte[3]};
                seq_d = beat_byte[4];
                frame_d = beat_byte[7];
              end
            end
            2'd3: begin
              if (vlan_q) begin
                seq_d = beat_byte[0];
                frame_d = beat_byte[3];
                subframe_d = beat_byte[4][7:4];
                slot_d = {beat_byte[4][0], beat_byte[5][7:6]};
                symbol_d = beat_byte[5][3:0];
              end else begin
                subframe_d = beat_byte[0][7:4];
                slot_d = {beat_byte[0][0], beat_byte[1][7:6]};
                symbol_d = beat_byte[1][3:0];
              end
            end
            default: begin
            end
          endcase
          if (!header_beat_ok || header_too_short) begin
            other_d = 1'b1;
            beat_index_d = 2'd0;
            state_d = beat_last ? ST_HEAD : ST_DROP;
          end else if (beat_index_q == 2'd3) begin
            current_valid_d = 1'b1;
            current_offset_d = vlan_q ? 3'd6 : 3'd2;
            current_left_d = beat_bytes - (vlan_q ? 4'd6 : 4'd2);
            current_last_d = beat_last;
            current_user_d = beat_user;
            state_d = ST_HEADER_OUT;
          end
        end
      end

      ST_HEADER_OUT: begin
        if (out_space) begin
          push = 1'b1;
          push_record.kind = REC_HEADER;
          payload_left_d = size_q - 16'd8;
          state_d = ST_SECTION;
        end
      end

      // section header: six bytes through the window
      ST_SECTION: begin
        if (payload_empty_q) begin
          state_d = ST_PAD;
        end else if (payload_short_q) begin
          if (out_space) begin
            push = 1'b1;
            push_record.kind = REC_END;
            state_d = ST_DROP;
          end
        end else if (!current_valid_q) begin
          fill = 1'b1;
        end else if (short_frame) begin
          if (out_space) begin
            push = 1'b1;
            push_record.kind = REC_END;
            beat_ready = !current_last_q;
            current_valid_d = 1'b0;
            state_d = ST_HEAD;
          end
        end else if (!spill || beat_valid) begin
          take = 1'b1;
          payload_left_d = payload_left_q - 16'(SECTION_HEADER_BYTES);
          state_d = ST_SECTION_FIELDS;
        end
      end

      ST_SECTION_FIELDS: begin
        state_d = ST_SECTION_LENGTH;
      end

      ST_SECTION_LENGTH: begin
        state_d = ST_SECTION_FIT;
      end

      ST_SECTION_FIT: begin
        if (out_space) begin
          if (section_ok_q && !payload_after_section[16]) begin
            push = 1'b1;
            push_record.kind = REC_SECTION;
            payload_left_d = payload_after_section[15:0];
            data_left_d = section_length_q;
            data_final_d = section_length_q <= 13'd8;
            data_need_d = section_length_q <= 13'd8 ? section_length_q[3:0] : 4'd8;
            state_d = ST_DATA;
          end else begin
            push = 1'b1;
            push_record.kind = REC_END;
            state_d = ST_DROP;
          end
        end
      end

      // section payload, up to eight bytes a cycle
      ST_DATA: begin
        if (!current_valid_q) begin
          fill = 1'b1;
        end else if (out_space && (short_frame || !spill || beat_valid)) begin
          if (short_frame) begin
            push = 1'b1;
            push_record.kind = REC_END;
            beat_ready = !current_last_q;
            current_valid_d = 1'b0;
            state_d = ST_HEAD;
          end else begin
            push = 1'b1;
            take = 1'b1;
            data_left_d = data_left_q - 13'd8;
            data_final_d = data_left_q <= 13'd16;
            data_need_d = data_left_q <= 13'd16 ? 4'(data_left_q - 13'd8) : 4'd8;
            if (data_final_q) begin
              state_d = ST_SECTION;
            end
          end
        end
      end

      // padding after the payload, up to the last beat
      ST_PAD: begin
        if (current_valid_q) begin
          if (current_last_q) begin
            if (out_space) begin
              push = 1'b1;
              push_record.kind = REC_END;
              push_record.good = !current_user_q;
              current_valid_d = 1'b0;
              state_d = ST_HEAD;
            end
          end else begin
            current_valid_d = 1'b0;
          end
        end else if (beat_valid && (!beat_last || out_space)) begin
          beat_ready = 1'b1;
          if (beat_last) begin
            push = 1'b1;
            push_record.kind = REC_END;
            push_record.good = !beat_user;
            state_d = ST_HEAD;
          end
        end
      end

      // rest of a frame that was dropped or has already ended
      ST_DROP: begin
        if (current_valid_q) begin
          current_valid_d = 1'b0;
          if (current_last_q) begin
            state_d = ST_HEAD;
          end
        end else begin
          beat_ready = 1'b1;
          if (beat_valid && beat_last) begin
            state_d = ST_HEAD;
          end
        end
      end

      default: begin
        state_d = ST_HEAD;
      end
    endcase

    // window moves
    if (fill) begin
      beat_ready = 1'b1;
      if (beat_valid) begin
        current_valid_d = 1'b1;
        current_offset_d = 3'd0;
        current_left_d = beat_bytes;
        current_last_d = beat_last;
        current_user_d = beat_user;
      end
    end else if (take && spill) begin
      beat_ready = 1'b1;
      current_offset_d = spill_bytes[2:0];
      current_left_d = beat_bytes - spill_bytes;
      current_last_d = beat_last;
      current_user_d = beat_user;
    end else if (take && left_after == 4'd0 && !current_last_q) begin
      beat_ready = 1'b1;
      current_valid_d = beat_valid;
      current_offset_d = 3'd0;
      current_left_d = beat_bytes;
      current_last_d = beat_last;
      current_user_d = beat_user;
    end else if (take) begin
      current_offset_d = current_offset_q + need[2:0];
      current_left_d = left_after;
    end
  end

  // state registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_HEAD;
      beat_index_q <= 2'd0;
      current_valid_q <= 1'b0;
      count_frame_other <= 1'b0;
    end else begin
      state_q <= state_d;
      beat_index_q <= state_d == ST_HEAD ? beat_index_d : 2'd0;
      current_valid_q <= current_valid_d;
      count_frame_other <= other_d;
    end
  end

  always_ff @(posedge clk) begin
    vlan_q <= vlan_d;
    size_q <= size_d;
    eaxc_q <= eaxc_d;
    seq_q <= seq_d;
    frame_q <= frame_d;
    subframe_q <= subframe_d;
    slot_q <= slot_d;
    symbol_q <= symbol_d;
    current_offset_q <= current_offset_d;
    current_left_q <= current_left_d;
    current_last_q <= current_last_d;
    current_user_q <= current_user_d;
    payload_left_q <= payload_left_d;
    if (take && state_q == ST_SECTION) begin
      section_header_q <= section_bytes[35:8];
    end
    data_left_q <= data_left_d;
    data_final_q <= data_final_d;
    data_need_q <= data_need_d;
  end

  // The payload flags lag payload_left_q by a cycle. The section states that
  // read them come at least a cycle after its last change, except straight
  // after the header, where they come from the size field.
  always_ff @(posedge clk) begin
    if (state_q == ST_HEADER_OUT) begin
      payload_empty_q <= size_q == 16'd8;
      payload_short_q <= size_q < 16'(8 + SECTION_HEADER_BYTES);
    end else begin
      payload_empty_q <= payload_left_q == 16'd0;
      payload_short_q <= payload_left_q < 16'(SECTION_HEADER_BYTES);
    end
  end

  // The current beat loads whenever the window may move on to the incoming
  // beat. The load may also happen where the frame then ends short, because
  // the window is left invalid there, and that keeps the frame-end check off
  // the load enable of these 64 flops.
  logic window_step;
  logic load_beat;

  assign window_step = current_valid_q
                       && (state_q == ST_SECTION ? !payload_empty_q && !payload_short_q
                                                 : state_q == ST_DATA && out_space)
                       && (!spill || beat_valid);
  assign load_beat = beat_valid
                     && (state_q == ST_HEAD || state_q == ST_PAD || state_q == ST_DROP
                         || ((state_q == ST_SECTION || state_q == ST_DATA) && !current_valid_q)
                         || (window_step && (spill || (need == current_left_q && !current_last_q))));

  always_ff @(posedge clk) begin
    if (load_beat) begin
      current_data_q <= beat_data;
    end
  end

  // section arithmetic, one step per cycle
  always_ff @(posedge clk) begin
    if (state_q == ST_SECTION_FIELDS) begin
      prb_first_q <= field_start[6:0];
      prb_count_q <= field_count[6:0];
      width_q <= width_value;
      prb_bytes_q <= prb_bytes;
      section_ok_q <= fields_ok;
    end
    if (state_q == ST_SECTION_LENGTH) begin
      section_length_q <= 13'(prb_count_q) * 13'(prb_bytes_q);
      if (8'(prb_first_q) + 8'(prb_count_q) > 8'(MAX_PRBS)) begin
        section_ok_q <= 1'b0;
      end
    end
  end

  // output queue, two entries
  logic    out_push;
  logic    out_pop;
  record_t out_head;

  assign out_space = out_count_q != 2'd2;
  assign out_push = push;
  assign out_head = out_q[out_head_q];
  assign rec_valid = out_count_q != 2'd0;
  assign out_pop = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= '0;
      out_head_q <= 1'b0;
      out_tail_q <= 1'b0;
    end else begin
      out_count_q <= out_count_q + 2'(out_push) - 2'(out_pop);
      if (out_push) begin
        out_tail_q <= !out_tail_q;
      end
      if (out_pop) begin
        out_head_q <= !out_head_q;
      end
    end
  end

  // The free tail entry is written every cycle, and the tail moves on a push.
  always_ff @(posedge clk) begin
    if (out_space) begin
      out_q[out_tail_q] <= push_record;
    end
  end

  assign rec_kind = out_head.kind;
  assign rec_data = out_head.data;
  assign rec_bytes = out_head.bytes;
  assign rec_eaxc = out_head.eaxc;
  assign rec_seq = out_head.seq;
  assign rec_frame = out_head.frame;
  assign rec_subframe = out_head.subframe;
  assign rec_slot = out_head.slot;
  assign rec_symbol = out_head.symbol;
  assign rec_prb_first = out_head.prb_first;
  assign rec_prb_count = out_head.prb_count;
  assign rec_width = out_head.width;
  assign rec_good = out_head.good;

endmodule
