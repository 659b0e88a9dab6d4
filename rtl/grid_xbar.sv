// Grid write crossbar with the bank arbiters and the grid clear.
// Each partition's writes wait in four lane queues, one for each value of
// bank[1:0], and the head of each queue asks the arbiter of its bank directly.
// A partition holds one credit per queue entry, so the queues never overflow, and
// the credit goes back on the write's lane once the write has left for the pins.
// Each bank has its own arbiter, where a drain read wins outright and the
// partitions take turns in round robin. The grant is registered, and the next
// cycle loads the bank registers that drive the SRAM pins.
module grid_xbar
  import fhrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // partition writes
  input  logic [NUM_PORTS-1:0]                  re_valid,
  input  logic [NUM_PORTS-1:0][3:0]             re_bank,
  input  logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] re_addr,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]      re_data,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]       re_tag,
  output logic [NUM_PORTS-1:0][3:0]             re_credit,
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
  localparam int GROUPS = NUM_BANKS / LANES;
  localparam int DEPTH = RE_CREDITS / LANES;
  localparam int WRITE_LATENCY = 3;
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

  // queue heads, seen by the bank arbiters
  logic [NUM_PORTS-1:0][LANES-1:0]                  head_valid;
  logic [NUM_PORTS-1:0][LANES-1:0][1:0]             head_group;
  logic [NUM_PORTS-1:0][LANES-1:0][BANK_ADDR_W-1:0] head_addr;
  logic [NUM_PORTS-1:0][LANES-1:0][WORD_W-1:0]      head_data;
  logic [NUM_PORTS-1:0][LANES-1:0]                  head_owned;

  // writes that left for the pins, seen by the queues
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]              bank_released;
  logic [NUM_BANKS-1:0]                             bank_dropped;

  // latency check only
  logic [NUM_PORTS-1:0][LANES-1:0]                  lane_empty;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              port_wants;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              latency_start;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              latency_contended;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                                push;
      logic                                retire;
      logic [GROUPS-1:0]                   group_released;
      logic [DEPTH-1:0]                    entry_valid;
      logic [DEPTH-1:0]                    kept;
      logic [DEPTH-1:0]                    fill;
      logic [DEPTH-1:0][1:0]               entry_group;
      logic [DEPTH-1:0][BANK_ADDR_W-1:0]   entry_addr;
      logic [DEPTH-1:0][WORD_W-1:0]        entry_data;
      logic [DEPTH-1:0][TAG_W-1:0]         entry_tag;

      assign push = re_valid[port] && grid_ready && (re_bank[port][1:0] == 2'(lane));

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign group_released[group] = bank_released[group * LANES + lane][port];
      end

      assign retire = |group_released;

      // Entries move down one place as the head retires, and a new write goes
      // into the lowest place left free, so entry 0 is always the head.
      assign kept = retire ? (entry_valid >> 1) : entry_valid;

      for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic load;
        logic entry_clk;

        if (entry == 0) begin : g_first
          assign fill[entry] = push && !kept[entry];
        end else begin : g_rest
          assign fill[entry] = push && !kept[entry] && kept[entry - 1];
        end

        // entry clock gate
        fhrx_clock_gate u_entry_gate (
          .clk (clk),
          .enable (load),
          .test_en (scan_en),
          .gclk (entry_clk)
        );

        if (entry == DEPTH - 1) begin : g_last
          assign load = fill[entry];

          always_ff @(posedge entry_clk) begin
            entry_group[entry] <= re_bank[port][3:2];
            entry_addr[entry] <= re_addr[port];
            entry_data[entry] <= re_data[port];
            entry_tag[entry] <= re_tag[port];
          end
        end else begin : g_shift
          assign load = fill[entry] || (retire && kept[entry]);

          always_ff @(posedge entry_clk) begin
            if (fill[entry]) begin
              entry_group[entry] <= re_bank[port][3:2];
              entry_addr[entry] <= re_addr[port];
              entry_data[entry] <= re_data[port];
              entry_tag[entry] <= re_tag[port];
            end else begin
              entry_group[entry] <= entry_group[entry + 1];
              entry_addr[entry] <= entry_addr[entry + 1];
              entry_data[entry] <= entry_data[entry + 1];
              entry_tag[entry] <= entry_tag[entry + 1];
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid <= '0;
        end else begin
          entry_valid <= kept | fill;
        end
      end

      assign head_valid[port][lane] = entry_valid[0];
      assign head_group[port][lane] = entry_group[0];
      assign head_addr[port][lane] = entry_addr[0];
      assign head_data[port][lane] = entry_data[0];

      // tag check, ready for the cycle after the grant
      always_ff @(posedge clk) begin
        head_owned[port][lane] <= slot_open[entry_tag[0][0]] && (slot_owner[entry_tag[0][0]] == entry_tag[0]);
      end

      // one credit back on this lane for each write that left
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          re_credit[port][lane] <= 1'b0;
        end else begin
          re_credit[port][lane] <= retire;
        end
      end

      assign lane_empty[port][lane] = (entry_valid == '0);

      for (genvar group = 0; group < GROUPS; group++) begin : g_wants
        logic [DEPTH-1:0] queued;
        for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queued
          assign queued[entry] = entry_valid[entry] && (entry_group[entry] == 2'(group));
        end
        assign port_wants[port][group * LANES + lane] = |queued;
      end

      // the partition holds a credit for every write it sends on this lane
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        push |-> !entry_valid[DEPTH - 1]);
    end

    // Latency check. A write that finds its queue empty, and whose bank no
    // other partition asks for in the next cycle and no drain read takes in the
    // cycle after, must reach the pins three cycles after re_valid. The check's
    // signals are kept at module level, because Verilator mixes up the $past
    // values of signals declared inside a generate loop.
    always_comb begin
      latency_contended[port] = '0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port) begin
          latency_contended[port] |= port_wants[other];
        end
      end
    end

    assign latency_start[port] = (re_valid[port] && grid_ready && lane_empty[port][re_bank[port][1:0]]) ? (NUM_BANKS'(1) << re_bank[port]) : '0;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      ($past(latency_start[port], WRITE_LATENCY) != '0) && (($past(latency_start[port], WRITE_LATENCY) & ($past(latency_contended[port], WRITE_LATENCY - 1) | $past(drain_rd, WRITE_LATENCY - 2))) == '0)
      |-> (bank_ce[$past(re_bank[port], WRITE_LATENCY)] && bank_we[$past(re_bank[port], WRITE_LATENCY)] && (bank_addr[$past(re_bank[port], WRITE_LATENCY)] == $past(re_addr[port], WRITE_LATENCY)) && (bank_wdata[$past(re_bank[port], WRITE_LATENCY)] == $past(re_data[port], WRITE_LATENCY))) || bank_dropped[$past(re_bank[port], WRITE_LATENCY)]);

    // no write before the clear ends
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) re_valid[port] |-> grid_ready);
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
      assign request[port] = head_valid[port][LANE] && (head_group[port][LANE] == 2'(GROUP));
    end

    // A head stays in its queue until the release comes back, so a granted or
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
        write_addr |= head_addr[port][LANE] & {BANK_ADDR_W{granted[port]}};
        write_data |= head_data[port][LANE] & {WORD_W{granted[port]}};
        write_owned |= head_owned[port][LANE] && granted[port];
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
