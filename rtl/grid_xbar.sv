// Grid write crossbar with the bank arbiters and the grid clear.
// Each partition's writes wait in an eight-entry queue that feeds four lanes,
// one for each value of bank[1:0], so a partition keeps up to four writes in
// flight on different banks and they retire out of order. Each bank has its own
// arbiter, where a drain read wins outright and the partitions take turns in
// round robin. The grant is registered, and the next cycle loads the bank
// registers that drive the SRAM pins.
module grid_xbar
  import fhrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // partition writes
  input  logic [NUM_PORTS-1:0]                  re_valid,
  input  logic [NUM_PORTS-1:0][3:0]             re_bank,
  input  logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] re_addr,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]      re_data,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]       re_tag,
  output logic [NUM_PORTS-1:0]                  re_credit,
  output logic                                  grid_ready,

  // slot owners
  input  logic [1:0]                            slot_open,
  input  logic [1:0][TAG_W-1:0]                 slot_owner,

  // drain reads
  input  logic [NUM_BANKS-1:0]                  drain_rd,
  input  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,

  // SRAM pins
  output logic [NUM_BANKS-1:0]                  bank_ce,
  output logic [NUM_BANKS-1:0]                  bank_we,
  output logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_wdata,

  output logic                                  late_write
);

  localparam int LANES = 4;
  localparam int GROUPS = NUM_BANKS / LANES;
  localparam int QUEUE_DEPTH = RE_CREDITS;
  localparam int CREDIT_W = $clog2(RE_CREDITS + LANES + 1);
  localparam int DROP_COUNT_W = $clog2(NUM_BANKS + 1);
  localparam int LATE_PENDING_W = 16;
  localparam logic [BANK_ADDR_W-1:0] LAST_ADDR = '1;

  // grid clear
  logic                   clearing;
  logic [BANK_ADDR_W-1:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      grid_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + BANK_ADDR_W'(1);
      end
      if (clearing && clear_addr == LAST_ADDR) begin
        clearing <= 1'b0;
      end
      grid_ready <= !clearing;
    end
  end

  // lanes, seen by the bank arbiters
  logic [NUM_PORTS-1:0][LANES-1:0]                  lane_valid;
  logic [NUM_PORTS-1:0][LANES-1:0][GROUPS-1:0]      lane_group;
  logic [NUM_PORTS-1:0][LANES-1:0][BANK_ADDR_W-1:0] lane_addr;
  logic [NUM_PORTS-1:0][LANES-1:0][WORD_W-1:0]      lane_data;
  logic [NUM_PORTS-1:0][LANES-1:0][TAG_W-1:0]       lane_tag;
  logic [NUM_PORTS-1:0][LANES-1:0]                  lane_owned;

  // writes that left for the pins, seen by the lanes
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]              bank_released;
  logic [NUM_BANKS-1:0]                             bank_dropped;

  // latency check only
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              port_wants;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              latency_start;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              latency_contended;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [QUEUE_DEPTH-1:0]                  entry_valid;
    logic [QUEUE_DEPTH-1:0][LANES-1:0]       entry_lane;
    logic [QUEUE_DEPTH-1:0][GROUPS-1:0]      entry_group;
    logic [QUEUE_DEPTH-1:0][BANK_ADDR_W-1:0] entry_addr;
    logic [QUEUE_DEPTH-1:0][WORD_W-1:0]      entry_data;
    logic [QUEUE_DEPTH-1:0][TAG_W-1:0]       entry_tag;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
    logic [QUEUE_DEPTH-1:0]                  entry_free;
    logic [QUEUE_DEPTH-1:0]                  entry_alloc;
    logic [QUEUE_DEPTH-1:0]                  entry_leave;
    logic [LANES-1:0][QUEUE_DEPTH-1:0]       lane_pick;
    logic [LANES-1:0]                        lane_take;
    logic [LANES-1:0]                        lane_release;
    logic [LANES-1:0]                        lane_idle;
    logic [CREDIT_W-1:0]                     credit_pending;
    logic [CREDIT_W-1:0]                     credit_total;
    logic                                    credit_return;

    // enqueue into the lowest free entry
    assign entry_free = ~entry_valid & (entry_valid + QUEUE_DEPTH'(1));
    assign entry_alloc = (re_valid[port] && grid_ready) ? entry_free : '0;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (entry_alloc[entry]) begin
          entry_lane[entry] <= LANES'(1) << re_bank[port][1:0];
          entry_group[entry] <= GROUPS'(1) << re_bank[port][3:2];
          entry_addr[entry] <= re_addr[port];
          entry_data[entry] <= re_data[port];
          entry_tag[entry] <= re_tag[port];
        end
      end
    end

    // Row i of the age matrix holds the entries that arrived before entry i.
    // Stale bits of empty entries are harmless, because the column is cleared
    // when that entry is filled again.
    always_ff @(posedge clk) begin
      for (int row = 0; row < QUEUE_DEPTH; row++) begin
        for (int column = 0; column < QUEUE_DEPTH; column++) begin
          if (entry_alloc[column]) begin
            entry_older[row][column] <= 1'b0;
          end else if (entry_alloc[row]) begin
            entry_older[row][column] <= entry_valid[column];
          end
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [QUEUE_DEPTH-1:0]  eligible;
      logic [GROUPS-1:0]       group_released;
      logic [GROUPS-1:0]       next_group;
      logic [BANK_ADDR_W-1:0]  next_addr;
      logic [WORD_W-1:0]       next_data;
      logic [TAG_W-1:0]        next_tag;

      // oldest entry of this lane
      for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_pick
        assign eligible[entry] = entry_valid[entry] && entry_lane[entry][lane];
        assign lane_pick[lane][entry] = eligible[entry] && !(|(eligible & entry_older[entry]));
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign group_released[group] = bank_released[group * LANES + lane][port];
      end

      assign lane_release[lane] = |group_released;
      assign lane_take[lane] = !lane_valid[port][lane] || lane_release[lane];
      assign lane_idle[lane] = !lane_valid[port][lane] && !(|eligible);

      always_comb begin
        next_group = '0;
        next_addr = '0;
        next_data = '0;
        next_tag = '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          next_group |= entry_group[entry] & {GROUPS{lane_pick[lane][entry]}};
          next_addr |= entry_addr[entry] & {BANK_ADDR_W{lane_pick[lane][entry]}};
          next_data |= entry_data[entry] & {WORD_W{lane_pick[lane][entry]}};
          next_tag |= entry_tag[entry] & {TAG_W{lane_pick[lane][entry]}};
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_valid[port][lane] <= 1'b0;
        end else if (lane_take[lane]) begin
          lane_valid[port][lane] <= |eligible;
        end
      end

      always_ff @(posedge clk) begin
        if (lane_take[lane] && (|eligible)) begin
          lane_group[port][lane] <= next_group;
          lane_addr[port][lane] <= next_addr;
          lane_data[port][lane] <= next_data;
          lane_tag[port][lane] <= next_tag;
        end
      end

      // tag check, ready for the cycle after the grant
      always_ff @(posedge clk) begin
        lane_owned[port][lane] <= slot_open[lane_tag[port][lane][0]] && (slot_owner[lane_tag[port][lane][0]] == lane_tag[port][lane]);
      end
    end

    always_comb begin
      entry_leave = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_leave |= lane_pick[lane] & {QUEUE_DEPTH{lane_take[lane]}};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
      end else begin
        entry_valid <= (entry_valid & ~entry_leave) | entry_alloc;
      end
    end

    // Up to four lanes can retire in one cycle, but the partition takes one
    // credit per cycle, so the rest wait here.
    always_comb begin
      credit_total = credit_pending;
      for (int lane = 0; lane < LANES; lane++) begin
        credit_total = credit_total + CREDIT_W'(lane_release[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_pending <= '0;
        credit_return <= 1'b0;
      end else begin
        credit_return <= credit_total != '0;
        credit_pending <= credit_total - CREDIT_W'(credit_total != '0);
      end
    end

    assign re_credit[port] = credit_return;

    // Latency check. A write that finds its lane empty, and whose bank nobody
    // else asks for in the next three cycles, must reach the pins four cycles
    // after re_valid. A drain read counts as another request. The check's
    // signals are kept at module level, because Verilator mixes up the $past
    // values of signals declared inside a generate loop.
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_wants
      logic [QUEUE_DEPTH-1:0] queued;
      for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queued
        assign queued[entry] = entry_valid[entry] && entry_lane[entry][bank % LANES] && entry_group[entry][bank / LANES];
      end
      assign port_wants[port][bank] = (|queued) || (lane_valid[port][bank % LANES] && lane_group[port][bank % LANES][bank / LANES]);
    end

    always_comb begin
      latency_contended[port] = drain_rd;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port) begin
          latency_contended[port] |= port_wants[other];
        end
      end
    end

    assign latency_start[port] = (re_valid[port] && grid_ready && lane_idle[re_bank[port][1:0]]) ? (NUM_BANKS'(1) << re_bank[port]) : '0;

    assert property (@(posedge clk) disable iff (!rst_n)
      ($past(latency_start[port], 4) != '0) && (($past(latency_start[port], 4) & ($past(latency_contended[port], 3) | $past(latency_contended[port], 2) | $past(latency_contended[port], 1))) == '0)
      |-> (bank_ce[$past(re_bank[port], 4)] && bank_we[$past(re_bank[port], 4)] && (bank_addr[$past(re_bank[port], 4)] == $past(re_addr[port], 4)) && (bank_wdata[$past(re_bank[port], 4)] == $past(re_data[port], 4))) || bank_dropped[$past(re_bank[port], 4)]);

    // the partition holds a credit for every write, and sends none before the clear ends
    assert property (@(posedge clk) disable iff (!rst_n) re_valid[port] |-> grid_ready && (entry_free != '0));
  end

  // bank arbiters and pin registers
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    localparam int LANE = bank % LANES;
    localparam int GROUP = bank / LANES;

    logic [NUM_PORTS-1:0]   request;
    logic [NUM_PORTS-1:0]   contending;
    logic [NUM_PORTS-1:0]   upper;
    logic [NUM_PORTS-1:0]   winner;
    logic [NUM_PORTS-1:0]   granted;
    logic [NUM_PORTS-1:0]   last_grant;
    logic [NUM_PORTS-1:0]   turn_mask;
    logic [NUM_PORTS-1:0]   upper_first;
    logic [NUM_PORTS-1:0]   contending_first;
    logic                   writing;
    logic [BANK_ADDR_W-1:0] write_addr;
    logic [WORD_W-1:0]      write_data;
    logic                   write_owned;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign request[port] = lane_valid[port][LANE] && lane_group[port][LANE][GROUP];
    end

    // A lane keeps its write until the release comes back, so a granted or
    // released write must not ask again.
    assign contending = request & ~granted & ~bank_released[bank];

    // round robin, starting above the last grant
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_turn
      localparam logic [NUM_PORTS-1:0] BELOW = (NUM_PORTS'(1) << port) - NUM_PORTS'(1);
      assign turn_mask[port] = |(last_grant & BELOW);
      assign upper_first[port] = upper[port] && !(|(upper & BELOW));
      assign contending_first[port] = contending[port] && !(|(contending & BELOW));
    end

    assign upper = contending & turn_mask;
    assign winner = (|upper) ? upper_first : contending_first;

    // write mux
    always_comb begin
      write_addr = '0;
      write_data = '0;
      write_owned = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        write_addr |= lane_addr[port][LANE] & {BANK_ADDR_W{granted[port]}};
        write_data |= lane_data[port][LANE] & {WORD_W{granted[port]}};
        write_owned |= lane_owned[port][LANE] && granted[port];
      end
    end

    assign writing = (|granted) && !drain_rd[bank];

    // A drain read takes the pins in the cycle it arrives. A write granted in
    // the cycle before keeps its grant and goes to the pins one cycle later.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted <= '0;
        last_grant <= '0;
        bank_released[bank] <= '0;
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
        bank_dropped[bank] <= 1'b0;
      end else begin
        if (!drain_rd[bank] || !(|granted)) begin
          granted <= winner;
          if (|contending) begin
            last_grant <= winner;
          end
        end
        bank_released[bank] <= writing ? granted : '0;
        bank_ce[bank] <= clearing || drain_rd[bank] || (writing && write_owned);
        bank_we[bank] <= clearing || (writing && write_owned);
        bank_dropped[bank] <= writing && !write_owned;
      end
    end

    always_ff @(posedge clk) begin
      if (clearing) begin
        bank_addr[bank] <= clear_addr;
        bank_wdata[bank] <= '0;
      end else if (drain_rd[bank]) begin
        bank_addr[bank] <= drain_addr[bank];
      end else if (writing) begin
        bank_addr[bank] <= write_addr;
        bank_wdata[bank] <= write_data;
      end
    end
  end

  // Up to sixteen banks can drop a late write in one cycle, but late_write
  // pulses once per cycle, so the count waits here. It stops growing just
  // short of its top rather than wrap.
  logic [DROP_COUNT_W-1:0]   drops_now;
  logic [DROP_COUNT_W-1:0]   drop_count;
  logic [LATE_PENDING_W-1:0] late_pending;
  logic                      late_full;

  always_comb begin
    drops_now = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      drops_now = drops_now + DROP_COUNT_W'(bank_dropped[bank]);
    end
  end

  assign late_full = &late_pending[LATE_PENDING_W-1:DROP_COUNT_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      late_pending <= '0;
      late_write <= 1'b0;
    end else begin
      drop_count <= drops_now;
      late_write <= late_pending != '0;
      late_pending <= late_pending + (late_full ? '0 : LATE_PENDING_W'(drop_count)) - LATE_PENDING_W'(late_pending != '0);
    end
  end

endmodule
