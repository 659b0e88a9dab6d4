// Partition output: maps each RE to its bank and word, encodes it, and sends it
// while a write credit of its lane (bank[1:0]) is left. Every PRB that gets a
// write joins the frame's PRB mask (a late frame has no data and takes its
// sections' ranges instead), and end and close markers become tracker events once
// every credit of every lane is home, that is once every earlier write has been
// granted.
// Items wait in a two-entry queue whose full flag holds the units upstream.
module port_out
  import fhrx_pkg::*;
  import fhrx_ecc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // REs and markers in token order
  input  logic                   in_valid,
  output logic                   in_ready,
  input  token_kind_t            in_kind,
  input  logic [15:0]            in_i,
  input  logic [15:0]            in_q,
  input  logic [3:0]             in_stream,
  input  logic [TAG_W-1:0]       in_tag,
  input  logic [9:0]             in_index,
  input  logic [6:0]             in_prb_first,
  input  logic [6:0]             in_prb_end,
  input  logic                   in_late,
  input  logic                   in_good,

  // grid writes
  output logic                   re_valid,
  output logic [3:0]             re_bank,
  output logic [BANK_ADDR_W-1:0] re_addr,
  output logic [WORD_W-1:0]      re_data,
  output logic [TAG_W-1:0]       re_tag,
  input  logic [3:0]             re_credit,

  // tracker events
  output logic                   ev_valid,
  output logic [1:0]             ev_kind,
  output logic [TAG_W-1:0]       ev_tag,
  output logic [3:0]             ev_stream,
  output logic [MASK_PRBS-1:0]   ev_mask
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

  localparam int LANES = 4;
  localparam int CREDIT_W = $clog2(LANE_CREDITS + 1);

  typedef struct packed {
    token_kind_t            kind;
    logic [WORD_W-1:0]      word;
    logic [3:0]             bank;
    logic [BANK_ADDR_W-1:0] addr;
    logic [TAG_W-1:0]       tag;
    logic [3:0]             stream;
    logic [6:0]             prb_first;
    logic [6:0]             prb_end;
    logic                   late;
    logic                   good;
  } entry_t;

  // ------------------------------------------------------------------
  // bank, word address and codeword
  // ------------------------------------------------------------------

  entry_t incoming;

  always_comb begin
    incoming.kind = in_kind;
    incoming.word = ecc_encode({in_q, in_i});
    incoming.bank = in_index[3:0] + in_stream;
    incoming.addr = {in_tag[0], in_stream, in_index[9:4]};
    incoming.tag = in_tag;
    incoming.stream = in_stream;
    incoming.prb_first = in_prb_first;
    incoming.prb_end = in_prb_end;
    incoming.late = in_late;
    incoming.good = in_good;
  end

  // ------------------------------------------------------------------
  // queue
  // ------------------------------------------------------------------

  entry_t     entries_q [2];
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] used_q;
  logic       push;
  logic       pop;
  entry_t     head;
  logic       head_valid;

  // in_ready holds every unit upstream and is taken straight from a flop.
  logic       ready_q;
  logic [1:0] used_next;

  assign in_ready = ready_q;
  assign push = in_valid && ready_q;
  assign used_next = used_q + 2'(push) - 2'(pop);
  assign head = entries_q[read_pointer_q];
  assign head_valid = (used_q != 2'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entries_q[write_pointer_q] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      used_q <= '0;
      ready_q <= 1'b1;
    end else begin
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      used_q <= used_next;
      ready_q <= (used_next != 2'd2);
    end
  end

  // ------------------------------------------------------------------
  // credits and head decisions
  // ------------------------------------------------------------------

  logic [LANES-1:0][CREDIT_W-1:0] credits_q;
  logic [LANES-1:0]               lane_ready;
  logic [LANES-1:0]               lane_home;
  logic [LANES-1:0]               lane_sent;
  logic                           credits_home;
  logic                           send_write;
  logic                           take_section;
  logic                           send_event;
  logic                           send_end;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_ready[lane] = (credits_q[lane] != '0);
    assign lane_home[lane] = (credits_q[lane] == CREDIT_W'(LANE_CREDITS));
    assign lane_sent[lane] = send_write && (head.bank[1:0] == 2'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[lane] <= CREDIT_W'(LANE_CREDITS);
      end else begin
        credits_q[lane] <= credits_q[lane] - CREDIT_W'(lane_sent[lane]) + CREDIT_W'(re_credit[lane]);
      end
    end
  end

  assign credits_home = &lane_home;
  assign send_write = head_valid && (head.kind == TOK_DATA) && lane_ready[head.bank[1:0]];
  assign take_section = head_valid && (head.kind == TOK_SECTION);
  assign send_end = head_valid && (head.kind == TOK_END) && credits_home;
  assign send_event = send_end || (head_valid && (head.kind == TOK_CLOSE) && credits_home);
  assign pop = send_write || take_section || send_event;

  // ------------------------------------------------------------------
  // frame PRB mask
  // ------------------------------------------------------------------

  logic [MASK_PRBS-1:0] section_prbs;
  logic [MASK_PRBS-1:0] frame_mask_q;
  logic                 take_late;
  logic                 mask_enable;
  logic                 mask_clock;

  // Compare in two parts, groups of eight PRBs and the PRB within the group,
  // so that the 88 comparisons do not collapse into one long chain.
  function automatic logic [MASK_PRBS-1:0] prbs_from(input logic [6:0] limit);
    logic [MASK_PRBS-1:0] result;
    for (int prb = 0; prb < MASK_PRBS; prb++) begin
      result[prb] = (4'(prb / 8) > limit[6:3]) || ((4'(prb / 8) == limit[6:3]) && (3'(prb % 8) >= limit[2:0]));
    end
    return result;
  endfunction

  assign section_prbs = prbs_from(head.prb_first) & ~prbs_from(head.prb_end);
  assign take_late = take_section && head.late;

  // written PRBs
  // A section's REs come in order from RE 12 x prb_first on, so a PRB count and
  // an RE count follow the writes. A PRB is marked in the cycle after its first
  // RE is sent. The end marker waits for that write's credit, which takes
  // longer, so the mark always lands before the mask is sent.
  logic [6:0]           write_prb_q;
  logic [3:0]           write_re_q;
  logic                 mark_q;
  logic [6:0]           mark_prb_q;
  logic [MASK_PRBS-1:0] mark_bit;

  always_ff @(posedge clk) begin
    if (take_section) begin
      write_prb_q <= head.prb_first;
      write_re_q <= '0;
    end else if (send_write) begin
      if (write_re_q == 4'(RES_PER_PRB - 1)) begin
        write_prb_q <= write_prb_q + 7'd1;
        write_re_q <= '0;
      end else begin
        write_re_q <= write_re_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= send_write && (write_re_q == '0);
    end
    mark_prb_q <= write_prb_q;
  end

  assign mark_bit = MASK_PRBS'(1) << mark_prb_q;

  assign mask_enable = take_late || mark_q || send_end || !rst_n;

  fhrx_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (mask_enable),
    .test_en (scan_en),
    .gclk    (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (!rst_n || send_end) begin
      frame_mask_q <= '0;
    end else begin
      frame_mask_q <= frame_mask_q | (take_late ? section_prbs : '0) | (mark_q ? mark_bit : '0);
    end
  end

  mark_before_end : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(mark_q && send_end));

  // ------------------------------------------------------------------
  // output registers
  // ------------------------------------------------------------------

  logic event_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      re_valid <= send_write;
      ev_valid <= send_event;
    end
  end

  always_ff @(posedge clk) begin
    if (send_write) begin
      re_bank <= head.bank;
      re_addr <= head.addr;
      re_data <= head.word;
      re_tag <= head.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (send_event) begin
      ev_tag <= head.tag;
      if (head.kind == TOK_CLOSE) begin
        ev_kind <= EV_CLOSE;
        ev_stream <= '0;
      end else begin
        ev_kind <= head.late ? EV_LATE : (head.good ? EV_COMMIT : EV_INVALIDATE);
        ev_stream <= head.stream;
      end
    end
  end

  fhrx_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (send_event || !rst_n),
    .test_en (scan_en),
    .gclk    (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (!rst_n || (head.kind == TOK_CLOSE)) begin
      ev_mask <= '0;
    end else begin
      ev_mask <= frame_mask_q;
    end
  end

endmodule
