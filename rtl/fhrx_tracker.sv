// Completion tracker: slot ownership, the per-PRB bitmaps and the report stream.
// Each partition's events are registered in the spine beside the partition, then
// wait in a two-entry queue per partition and are applied in the order of
// their arrival cycles, one per slot and cycle: commits and invalidates change one
// bitmap row, close markers close the slot, and events for a symbol that owns no
// open slot become late-data beats. A closing or forced slot is reduced to lost
// groups at once, and its report is sent from that copy.
module fhrx_tracker
  import fhrx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // symbol time
  input  logic                                 sym_tick,
  input  logic [TAG_W-1:0]                     sym_tag,
  input  logic                                 time_valid,

  // configuration, static
  input  logic [6:0]                           cfg_prb_count,
  input  logic [NUM_STREAMS-1:0]               cfg_stream_enable,

  // partition events
  input  logic [NUM_PORTS-1:0]                 ev_valid,
  input  logic [NUM_PORTS-1:0][1:0]            ev_kind,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]      ev_tag,
  input  logic [NUM_PORTS-1:0][3:0]            ev_stream,
  input  logic [NUM_PORTS-1:0][MASK_PRBS-1:0]  ev_mask,

  // slot ownership
  output logic [1:0]                           slot_open,
  output logic [1:0]                           slot_closed,
  output logic [1:0][TAG_W-1:0]                slot_owner,

  // report stream
  output logic                                 rpt_valid,
  output logic [1:0]                           rpt_kind,
  output logic [TAG_W-1:0]                     rpt_tag,
  output logic [3:0]                           rpt_stream,
  output logic [NUM_GROUPS-1:0]                rpt_groups,
  output logic                                 rpt_last,

  // counter increments
  output logic [1:0]                           count_late_events,
  output logic [1:0]                           count_reports_dropped,
  output logic                                 count_symbol_forced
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

  localparam int NUM_SLOTS = 2;
  localparam int LATE_DEPTH = 8;

  typedef struct packed {
    logic [1:0]           kind;
    logic [TAG_W-1:0]     tag;
    logic [3:0]           stream;
    logic [MASK_PRBS-1:0] mask;
  } event_t;

  typedef struct packed {
    logic [TAG_W-1:0]      tag;
    logic [3:0]            stream;
    logic [NUM_GROUPS-1:0] groups;
  } late_beat_t;

  // configuration copies
  logic [MASK_PRBS-1:0]   prb_in_use_q;
  logic [NUM_STREAMS-1:0] stream_enable_q;

  always_ff @(posedge clk) begin
    for (int prb = 0; prb < MASK_PRBS; prb++) begin
      prb_in_use_q[prb] <= (7'(prb) < cfg_prb_count);
    end
    stream_enable_q <= cfg_stream_enable;
  end

  // ---------------------------------------------------------------------------
  // Event input registers

  // One register per partition, which is placed in the spine level with it, so
  // that the long run east to the queues starts at a flop. Events keep their
  // order and reach the queues one cycle later.
  logic [NUM_PORTS-1:0]   arrival_valid_q;
  event_t [NUM_PORTS-1:0] arrival_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= '0;
    end else begin
      arrival_valid_q <= ev_valid;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input
    logic input_clk;

    fhrx_clock_gate u_input_gate (
      .clk (clk),
      .enable (ev_valid[port]),
      .test_en (scan_en),
      .gclk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      arrival_q[port] <= {ev_kind[port], ev_tag[port], ev_stream[port], ev_mask[port]};
    end
  end

  // ---------------------------------------------------------------------------
  // Event queues

  event_t [NUM_PORTS-1:0]              head;
  logic [NUM_SLOTS-1:0][NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0]                pop;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_queue
    event_t     head_q;
    event_t     second_q;
    logic [1:0] fill_q;
    logic       push;

    assign push = arrival_valid_q[port];
    assign pop[port] = grant[0][port] | grant[1][port];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_q <= 2'd0;
      end else if (push && !pop[port] && fill_q != 2'd2) begin
        fill_q <= fill_q + 2'd1;
      end else if (!push && pop[port]) begin
        fill_q <= fill_q - 2'd1;
      end
    end

    // entry registers, each behind its own clock gate
    logic head_load;
    logic second_load;
    logic head_clk;
    logic second_clk;

    // Loads that change nothing visible are allowed here, to keep the grant
    // out of the second entry's gate.
    assign head_load = pop[port] || (push && fill_q == 2'd0);
    assign second_load = push && (fill_q != 2'd0);

    fhrx_clock_gate u_head_gate (
      .clk (clk),
      .enable (head_load),
      .test_en (scan_en),
      .gclk (head_clk)
    );

    fhrx_clock_gate u_second_gate (
      .clk (clk),
      .enable (second_load),
      .test_en (scan_en),
      .gclk (second_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= (fill_q == 2'd2) ? second_q : arrival_q[port];
    end

    always_ff @(posedge second_clk) begin
      second_q <= arrival_q[port];
    end

    assign head[port] = head_q;

    // A partition that runs more than two events ahead of the tracker loses one.
    queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && !pop[port] && fill_q == 2'd2));
  end

  // arrival order
  // Events are applied in the order of their arrival cycles. The partitions that
  // sent an event in one cycle form a batch, and a batch is finished before the
  // next one starts. Within a batch the invalidates go last, so that they win
  // over commits of the same cycle.
  localparam int ORDER_DEPTH = 16;

  logic [ORDER_DEPTH-1:0][NUM_PORTS-1:0] order_q;
  logic [3:0]                            order_write_q;
  logic [3:0]                            order_read_q;
  logic [4:0]                            order_fill_q;
  logic [NUM_PORTS-1:0]                  batch_q;
  logic [NUM_PORTS-1:0]                  batch_rest;
  logic                                  arrivals;
  logic                                  order_push;
  logic                                  order_pop;

  logic [NUM_SLOTS-1:0][NUM_PORTS-1:0]   request;
  logic                                  batch_last;

  // The batch ends in this cycle when neither lane has more than one event of
  // it left. We decide this from the requests, beside the grants, to keep the
  // pointer update short.
  function automatic logic at_most_one(input logic [NUM_PORTS-1:0] bits);
    logic twice;
    twice = 1'b0;
    for (int index = 1; index < NUM_PORTS; index++) begin
      twice = twice | (bits[index] & ((bits & NUM_PORTS'((1 << index) - 1)) != '0));
    end
    return !twice;
  endfunction

  function automatic logic [NUM_PORTS-1:0] lowest_one(input logic [NUM_PORTS-1:0] bits);
    for (int index = 0; index < NUM_PORTS; index++) begin
      lowest_one[index] = bits[index] & ((bits & NUM_PORTS'((1 << index) - 1)) == '0);
    end
  endfunction

  assign arrivals = (arrival_valid_q != '0);
  assign batch_rest = batch_q & ~pop;
  assign batch_last = at_most_one(request[0]) && at_most_one(request[1]);
  assign order_pop = batch_last && (order_fill_q != 5'd0);
  assign order_push = arrivals && (!batch_last || (order_fill_q != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_q <= '0;
      order_write_q <= '0;
      order_read_q <= '0;
      order_fill_q <= '0;
    end else begin
      if (!batch_last) begin
        batch_q <= batch_rest;
      end else if (order_fill_q != 5'd0) begin
        batch_q <= order_q[order_read_q];
      end else begin
        batch_q <= arrival_valid_q;
      end
      order_write_q <= order_write_q + 4'(order_push);
      order_read_q <= order_read_q + 4'(order_pop);
      order_fill_q <= order_fill_q + 5'(order_push) - 5'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_q[order_write_q] <= arrival_valid_q;
    end
  end

  order_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(order_push && !order_pop && order_fill_q == 5'(ORDER_DEPTH)));

  // ---------------------------------------------------------------------------
  // Slot lanes

  logic [NUM_SLOTS-1:0]                   open_q;
  logic [NUM_SLOTS-1:0]                   closed_q;
  logic [NUM_SLOTS-1:0][TAG_W-1:0]        owner_q;
  logic [NUM_SLOTS-1:0]                   closing;
  logic [NUM_SLOTS-1:0]                   forced;
  logic [NUM_SLOTS-1:0]                   snapshot;
  logic [NUM_SLOTS-1:0]                   update_miss;
  logic [NUM_SLOTS-1:0]                   late_push;
  late_beat_t [NUM_SLOTS-1:0]             late_beat;
  logic [NUM_SLOTS-1:0]                   report_shift;
  logic [NUM_SLOTS-1:0][NUM_GROUPS-1:0]   report_head;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    // the batch's events for this slot, invalidates last, lowest partition first
    logic [NUM_PORTS-1:0] early;
    logic [NUM_PORTS-1:0] chosen;
    event_t               selected;
    logic [2:0]           selected_port;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign request[slot][port] = batch_q[port] && (head[port].tag[0] == 1'(slot));
      assign early[port] = request[slot][port] && (head[port].kind != EV_INVALIDATE);
    end

    assign chosen = (early != '0) ? early : request[slot];
    assign grant[slot] = lowest_one(chosen);

    always_comb begin
      selected = '0;
      selected_port = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (grant[slot][port]) begin
          selected = selected | head[port];
          selected_port = selected_port | 3'(port);
        end
      end
    end

    // lane register
    logic       lane_valid_q;
    logic       lane_clk;
    event_t     lane_q;
    logic [2:0] lane_port_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid_q <= 1'b0;
      end else begin
        lane_valid_q <= (request[slot] != '0);
      end
    end

    fhrx_clock_gate u_lane_gate (
      .clk (clk),
      .enable (request[slot] != '0),
      .test_en (scan_en),
      .gclk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= selected;
      lane_port_q <= selected_port;
    end

    // event checks
    logic                 tick;
    logic                 owner_match;
    logic                 is_close;
    logic                 is_update;
    logic                 is_late;
    logic                 close_hit;
    logic                 update_hit;
    logic [NUM_PORTS-1:0] markers_q;
    logic [NUM_PORTS-1:0] markers_next;

    // Commits and invalidates in the tick cycle of their own slot go late:
    // the old owner has just lost the slot, and the new one cannot have any yet.
    assign tick = sym_tick && time_valid && (sym_tag[0] == 1'(slot));
    assign owner_match = open_q[slot] && (owner_q[slot] == lane_q.tag);
    assign is_close = lane_valid_q && (lane_q.kind == EV_CLOSE);
    assign is_update = lane_valid_q && (lane_q.kind == EV_COMMIT || lane_q.kind == EV_INVALIDATE);
    assign is_late = lane_valid_q && (lane_q.kind == EV_LATE);
    assign close_hit = is_close && owner_match;
    assign update_hit = is_update && owner_match && !tick;
    assign update_miss[slot] = is_update && !update_hit;
    assign markers_next = markers_q | (NUM_PORTS'(1) << lane_port_q);
    assign closing[slot] = close_hit && (markers_next == '1);
    assign forced[slot] = tick && open_q[slot] && !closing[slot];
    assign snapshot[slot] = closing[slot] | forced[slot];
    assign late_push[slot] = update_miss[slot] | is_late;

    for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_touched
      assign late_beat[slot].groups[group] = |lane_q.mask[4 * group +: 4];
    end

    assign late_beat[slot].tag = lane_q.tag;
    assign late_beat[slot].stream = lane_q.stream;

    // slot state: a close applies before a tick in the same cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_q[slot] <= 1'b0;
        closed_q[slot] <= 1'b0;
        owner_q[slot] <= TAG_W'(slot);
        markers_q <= '0;
      end else if (tick) begin
        open_q[slot] <= 1'b1;
        closed_q[slot] <= 1'b0;
        owner_q[slot] <= sym_tag;
        markers_q <= '0;
      end else begin
        if (closing[slot]) begin
          open_q[slot] <= 1'b0;
          closed_q[slot] <= 1'b1;
        end
        if (close_hit) begin
          markers_q <= markers_next;
        end
      end
    end

    // bitmap rows, one clock gate per stream row
    logic [MASK_PRBS-1:0]                      set_bits;
    logic [MASK_PRBS-1:0]                      keep_bits;
    logic [NUM_STREAMS-1:0][NUM_GROUPS-1:0]    lost;

    assign set_bits = (lane_q.kind == EV_COMMIT) ? lane_q.mask : '0;
    assign keep_bits = ~(((lane_q.kind == EV_INVALIDATE) ? lane_q.mask : '0) | {MASK_PRBS{tick}});

    for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_row
      logic                 row_enable;
      logic                 row_clk;
      logic [MASK_PRBS-1:0] row_q;

      assign row_enable = tick || (update_hit && (lane_q.stream == 4'(stream)));

      fhrx_clock_gate u_row_gate (
        .clk (clk),
        .enable (row_enable),
        .test_en (scan_en),
        .gclk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= (row_q | set_bits) & keep_bits;
      end

      // lost groups: a PRB in use and not received
      for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
        assign lost[stream][group] = stream_enable_q[stream] && ((prb_in_use_q[4 * group +: 4] & ~row_q[4 * group +: 4]) != '0);
      end
    end

    // report copy, shifted out one stream per beat
    logic                                   report_enable;
    logic                                   report_clk;
    logic [NUM_STREAMS-1:0][NUM_GROUPS-1:0] report_q;

    assign report_enable = snapshot[slot] | report_shift[slot];

    fhrx_clock_gate u_report_gate (
      .clk (clk),
      .enable (report_enable),
      .test_en (scan_en),
      .gclk (report_clk)
    );

    always_ff @(posedge report_clk) begin
      if (snapshot[slot]) begin
        report_q <= lost;
      end else begin
        report_q <= {{NUM_GROUPS{1'b0}}, report_q[NUM_STREAMS-1:1]};
      end
    end

    assign report_head[slot] = report_q[0];
  end

  assign slot_open = open_q;
  assign slot_closed = closed_q;
  assign slot_owner = owner_q;

  // ---------------------------------------------------------------------------
  // Symbol reports

  logic [NUM_SLOTS-1:0]              pending_q;
  logic [NUM_SLOTS-1:0][1:0]         pending_kind_q;
  logic [NUM_SLOTS-1:0][TAG_W-1:0]   pending_tag_q;
  logic                              first_q;
  logic                              active_q;
  logic                              active_slot_q;
  logic [3:0]                        beat_q;
  logic                              symbol_busy;
  logic                              send_slot;
  logic [3:0]                        beat;
  logic                              beat_last;
  logic [NUM_SLOTS-1:0]              finish;
  logic [NUM_SLOTS-1:0]              still_pending;

  assign symbol_busy = active_q | (pending_q != '0);
  assign send_slot = active_q ? active_slot_q : ((pending_q == 2'b11) ? first_q : pending_q[1]);
  assign beat = active_q ? beat_q : 4'd0;
  assign beat_last = (beat == 4'd15);

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_send
    assign report_shift[slot] = symbol_busy && (send_slot == 1'(slot));
    assign finish[slot] = report_shift[slot] && beat_last;
    assign still_pending[slot] = pending_q[slot] && !finish[slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      first_q <= 1'b0;
      active_q <= 1'b0;
      active_slot_q <= 1'b0;
      beat_q <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (snapshot[slot]) begin
          pending_q[slot] <= 1'b1;
        end else if (finish[slot]) begin
          pending_q[slot] <= 1'b0;
        end
      end

      // report order: the one waiting longer, and a close before a forced report
      if (snapshot == 2'b11) begin
        first_q <= closing[1] && !closing[0];
      end else if (snapshot[0]) begin
        first_q <= still_pending[1];
      end else if (snapshot[1]) begin
        first_q <= !still_pending[0];
      end

      if (symbol_busy) begin
        active_q <= !beat_last;
        active_slot_q <= send_slot;
        beat_q <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (snapshot[slot]) begin
        pending_kind_q[slot] <= closing[slot] ? RPT_SYMBOL : RPT_FORCED;
        pending_tag_q[slot] <= owner_q[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Late-data queue

  // late beats, registered ahead of the queue
  logic [NUM_SLOTS-1:0]       late_push_q;
  late_beat_t [NUM_SLOTS-1:0] late_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_push_q <= '0;
    end else begin
      late_push_q <= late_push;
    end
    late_beat_q <= late_beat;
  end

  late_beat_t [LATE_DEPTH-1:0] late_q;
  logic [2:0]                  late_write_q;
  logic [2:0]                  late_read_q;
  logic [3:0]                  late_fill_q;
  logic                        accept_first;
  logic                        accept_second;
  logic                        late_pop;
  logic [2:0]                  second_index;

  assign accept_first = late_push_q[0] && (late_fill_q < 4'(LATE_DEPTH));
  assign accept_second = late_push_q[1] && ((late_fill_q + 4'(accept_first)) < 4'(LATE_DEPTH));
  assign late_pop = !symbol_busy && (late_fill_q != 4'd0);
  assign second_index = late_write_q + 3'(accept_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_write_q <= '0;
      late_read_q <= '0;
      late_fill_q <= '0;
    end else begin
      late_write_q <= late_write_q + 3'(accept_first) + 3'(accept_second);
      late_read_q <= late_read_q + 3'(late_pop);
      late_fill_q <= late_fill_q + 4'(accept_first) + 4'(accept_second) - 4'(late_pop);
    end
  end

  for (genvar entry = 0; entry < LATE_DEPTH; entry++) begin : g_late
    logic       first_here;
    logic       second_here;
    logic       entry_clk;
    late_beat_t entry_q;

    assign first_here = accept_first && (late_write_q == 3'(entry));
    assign second_here = accept_second && (second_index == 3'(entry));

    fhrx_clock_gate u_entry_gate (
      .clk (clk),
      .enable (first_here | second_here),
      .test_en (scan_en),
      .gclk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= first_here ? late_beat_q[0] : late_beat_q[1];
    end

    assign late_q[entry] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Report output register

  late_beat_t late_head;

  assign late_head = late_q[late_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= symbol_busy | late_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_busy) begin
      rpt_kind <= pending_kind_q[send_slot];
      rpt_tag <= pending_tag_q[send_slot];
      rpt_stream <= beat;
      rpt_groups <= report_head[send_slot];
      rpt_last <= beat_last;
    end else begin
      rpt_kind <= RPT_LATE;
      rpt_tag <= late_head.tag;
      rpt_stream <= late_head.stream;
      rpt_groups <= late_head.groups;
      rpt_last <= 1'b1;
    end
  end

  // counter increments
  assign count_late_events = 2'(update_miss[0]) + 2'(update_miss[1]);
  assign count_reports_dropped = 2'(late_push_q[0] && !accept_first) + 2'(late_push_q[1] && !accept_second);
  assign count_symbol_forced = forced[0] | forced[1];

endmodule
