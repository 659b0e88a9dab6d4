// Unpacker: turns the token byte stream into one RE per cycle. Four REs of
// w-bit mantissas take exactly w bytes, which lets a byte buffer hand whole
// groups (with the exponent byte in front of a PRB's first group) to a group
// register that shifts out one RE per cycle. A cycle either pushes a token or
// pops a group, never both. Section, end and close tokens follow the REs of
// the data ahead of them, and bytes of an incomplete group are dropped at the
// frame end.
module port_unpack
  import fhrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // tokens from the flow stage
  input  logic              tok_valid,
  output logic              tok_ready,
  input  token_kind_t       tok_kind,
  input  logic [63:0]       tok_data,
  input  logic [3:0]        tok_bytes,
  input  logic [3:0]        tok_stream,
  input  logic [TAG_W-1:0]  tok_tag,
  input  logic [6:0]        tok_prb_first,
  input  logic [6:0]        tok_prb_count,
  input  logic [4:0]        tok_width,
  input  logic              tok_late,
  input  logic              tok_good,

  // REs and markers, in token order
  output logic              out_valid,
  input  logic              out_ready,
  output token_kind_t       out_kind,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic [3:0]        out_exponent,
  output logic [3:0]        out_stream,
  output logic [TAG_W-1:0]  out_tag,
  output logic [9:0]        out_index,
  output logic [6:0]        out_prb_first,
  output logic [6:0]        out_prb_end,
  output logic              out_late,
  output logic              out_good
);

  localparam int BUFFER_BYTES = 24;
  localparam int COUNT_W = $clog2(BUFFER_BYTES + 1);
  localparam int MIN_WIDTH = 8;
  localparam int WIDTHS = 9;
  localparam int GROUP_BYTES = 16;
  localparam int GROUP_BITS = 8 * GROUP_BYTES;
  localparam int GROUP_RES = 4;
  localparam int GROUPS_PER_PRB = 3;

  // section state
  logic [3:0]         stream_q;
  logic [TAG_W-1:0]   tag_q;
  logic [4:0]         width_q;
  logic [WIDTHS-1:0]  width_onehot_q;
  logic [6:0]         prbs_left_q;
  logic [1:0]         phase_q;
  logic [9:0]         index_q;

  // byte buffer, byte 0 oldest
  logic [7:0]         buffer_q [BUFFER_BYTES];
  logic [COUNT_W-1:0] count_q;

  // group register, next RE in the top bits
  logic [GROUP_BITS-1:0] group_q;
  logic [2:0]            group_left_q;
  logic [3:0]            exponent_q;

  // handshake
  logic first_group;
  logic last_group;
  logic load;
  logic emit;
  logic push;
  logic marker;
  logic section;
  logic ending;

  // The flow-control flags are registered, computed from the next state, so
  // that tok_ready leaves almost straight from flops: the flow stage holds its
  // whole pipeline on it.
  logic pop_candidate_q;
  logic data_ready_q;
  logic marker_idle_q;

  // The buffer and group muxes select on these, so they come from flops too.
  logic       first_group_q;
  logic [9:0] pop_onehot_q;

  assign first_group = first_group_q;
  assign last_group = (phase_q == 2'(GROUPS_PER_PRB - 1));

  assign load = pop_candidate_q && out_ready;
  assign emit = out_ready && (group_left_q != 3'd0);

  assign tok_ready = (tok_kind == TOK_DATA) ? data_ready_q : (out_ready && marker_idle_q);

  assign push = tok_valid && tok_ready && (tok_kind == TOK_DATA) && (prbs_left_q != 7'd0);
  assign marker = tok_valid && tok_ready && (tok_kind != TOK_DATA);
  assign section = marker && (tok_kind == TOK_SECTION);
  assign ending = marker && (tok_kind == TOK_END);

  // A group can be popped once the group register is on its last RE and the
  // buffer holds w bytes, or w + 1 in front of a PRB for the exponent byte.
  function automatic logic group_waiting(input logic [COUNT_W-1:0] count, input logic [4:0] width,
                                         input logic [1:0] phase, input logic [2:0] group_left,
                                         input logic [6:0] prbs_left);
    logic enough;
    enough = (phase == 2'd0) ? (COUNT_W'(width) < count) : (COUNT_W'(width) <= count);
    return (group_left <= 3'd1) && (prbs_left != 7'd0) && enough;
  endfunction

  // ------------------------------------------------------------------
  // control state
  // ------------------------------------------------------------------

  logic [WIDTHS-1:0] token_width_onehot;

  always_comb begin
    for (int option = 0; option < WIDTHS; option++) begin
      token_width_onehot[option] = (tok_width == 5'(MIN_WIDTH + option));
    end
  end

  logic [COUNT_W-1:0] count_next;
  logic [2:0]         group_left_next;
  logic [1:0]         phase_next;
  logic [6:0]         prbs_left_next;
  logic [4:0]         width_next;
  logic [WIDTHS-1:0]  width_onehot_next;
  logic               waiting_next;

  always_comb begin
    count_next = count_q;
    if (load) begin
      count_next = count_q - COUNT_W'(width_q) - COUNT_W'(first_group);
    end else if (push) begin
      count_next = count_q + COUNT_W'(tok_bytes);
    end else if (section || ending) begin
      count_next = '0;
    end

    group_left_next = group_left_q;
    if (load) begin
      group_left_next = 3'(GROUP_RES);
    end else if (emit) begin
      group_left_next = group_left_q - 3'd1;
    end

    phase_next = phase_q;
    if (section) begin
      phase_next = '0;
    end else if (load) begin
      phase_next = last_group ? 2'd0 : phase_q + 2'd1;
    end

    // A late section brings no data, and data past the last PRB is dropped.
    prbs_left_next = prbs_left_q;
    if (section) begin
      prbs_left_next = tok_late ? 7'd0 : tok_prb_count;
    end else if (ending) begin
      prbs_left_next = '0;
    end else if (load && last_group) begin
      prbs_left_next = prbs_left_q - 7'd1;
    end

    width_next = section ? tok_width : width_q;
    width_onehot_next = section ? token_width_onehot : width_onehot_q;
  end

  assign waiting_next = group_waiting(count_next, width_next, phase_next, group_left_next, prbs_left_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      group_left_q <= '0;
      phase_q <= '0;
      prbs_left_q <= '0;
      width_q <= 5'(MIN_WIDTH);
      pop_candidate_q <= 1'b0;
      data_ready_q <= 1'b1;
      marker_idle_q <= 1'b1;
      first_group_q <= 1'b1;
    end else begin
      count_q <= count_next;
      group_left_q <= group_left_next;
      phase_q <= phase_next;
      prbs_left_q <= prbs_left_next;
      width_q <= width_next;
      pop_candidate_q <= waiting_next;
      data_ready_q <= (prbs_left_next == 7'd0) || (!waiting_next && (count_next <= COUNT_W'(BUFFER_BYTES - 8)));
      marker_idle_q <= (group_left_next == 3'd0) && !waiting_next;
      first_group_q <= (phase_next == 2'd0);
    end
  end

  // pop of w or w + 1 bytes, as one-hot over 8 to 17
  always_ff @(posedge clk) begin
    pop_onehot_q <= (phase_next == 2'd0) ? {width_onehot_next, 1'b0} : {1'b0, width_onehot_next};
  end

  // ------------------------------------------------------------------
  // byte buffer
  // ------------------------------------------------------------------

  logic [7:0] token_rotated [8];
  logic [7:0] buffer_popped [BUFFER_BYTES];

  // token bytes rotated so that lane i takes byte (i - count) mod 8
  always_comb begin
    logic [2:0] source;
    for (int lane = 0; lane < 8; lane++) begin
      source = lane[2:0] - count_q[2:0];
      token_rotated[lane] = tok_data[{source, 3'b000} +: 8];
    end
  end

  always_comb begin
    for (int lane = 0; lane < BUFFER_BYTES; lane++) begin
      buffer_popped[lane] = '0;
      for (int amount = 0; amount < 10; amount++) begin
        if (lane + MIN_WIDTH + amount < BUFFER_BYTES) begin
          buffer_popped[lane] |= {8{pop_onehot_q[amount]}} & buffer_q[lane + MIN_WIDTH + amount];
        end
      end
    end
  end

  // Lanes at and above the count hold no data, so they take the token bytes
  // in every cycle without a pop, pushed or not. Only the count tells.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < BUFFER_BYTES; lane++) begin
      if (load) begin
        buffer_q[lane] <= buffer_popped[lane];
      end else if (COUNT_W'(lane) >= count_q) begin
        buffer_q[lane] <= token_rotated[lane % 8];
      end
    end
  end

  // ------------------------------------------------------------------
  // group register
  // ------------------------------------------------------------------

  logic [GROUP_BITS-1:0] group_loaded;
  logic [GROUP_BITS-1:0] group_shifted;

  always_comb begin
    for (int lane = 0; lane < GROUP_BYTES; lane++) begin
      group_loaded[GROUP_BITS - 8 * (lane + 1) +: 8] = first_group ? buffer_q[lane + 1] : buffer_q[lane];
    end
  end

  // shift out one RE of 2w bits
  always_comb begin
    group_shifted = '0;
    for (int option = 0; option < WIDTHS; option++) begin
      group_shifted |= {GROUP_BITS{width_onehot_q[option]}} & (group_q << (2 * (MIN_WIDTH + option)));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      group_q <= group_loaded;
    end else if (emit) begin
      group_q <= group_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (load && first_group) begin
      exponent_q <= buffer_q[0][3:0];
    end
  end

  // ------------------------------------------------------------------
  // section state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (section) begin
      stream_q <= tok_stream;
      tag_q <= tok_tag;
      width_onehot_q <= token_width_onehot;
      index_q <= 10'({tok_prb_first, 3'd0}) + 10'({tok_prb_first, 2'd0});
    end else if (emit) begin
      index_q <= index_q + 10'd1;
    end
  end

  // ------------------------------------------------------------------
  // RE extraction and output register
  // ------------------------------------------------------------------

  logic [15:0] i_option [WIDTHS];
  logic [15:0] q_option [WIDTHS];
  logic [15:0] i_value;
  logic [15:0] q_value;

  for (genvar option = 0; option < WIDTHS; option++) begin : g_width
    localparam int WIDTH = MIN_WIDTH + option;
    assign i_option[option] = 16'($signed(group_q[GROUP_BITS - 1 -: WIDTH]));
    assign q_option[option] = 16'($signed(group_q[GROUP_BITS - 1 - WIDTH -: WIDTH]));
  end

  always_comb begin
    i_value = '0;
    q_value = '0;
    for (int option = 0; option < WIDTHS; option++) begin
      i_value |= {16{width_onehot_q[option]}} & i_option[option];
      q_value |= {16{width_onehot_q[option]}} & q_option[option];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= emit || marker;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_kind <= TOK_DATA;
      out_i <= i_value;
      out_q <= q_value;
      out_exponent <= exponent_q;
      out_stream <= stream_q;
      out_tag <= tag_q;
      out_index <= index_q;
    end else if (marker) begin
      out_kind <= tok_kind;
      out_stream <= tok_stream;
      out_tag <= tok_tag;
      out_prb_first <= tok_prb_first;
      out_prb_end <= tok_prb_first + tok_prb_count;
      out_late <= tok_late;
      out_good <= tok_good;
    end
  end

endmodule
