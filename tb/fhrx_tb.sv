// Self-checking top-level testbench of Firecrest-FHRX
`timescale 1ns / 1ps

module fhrx_tb;

  import fhrx_tb_pkg::*;

  localparam int FLOW_ENTRIES = fhrx_pkg::FLOW_ENTRIES;
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_OPEN = 1;
  localparam int SLOT_CLOSED = 2;
  localparam int GRID_ZERO = 0;
  localparam int GRID_KNOWN = 1;
  localparam int GRID_UNKNOWN = 2;
  localparam int EXACT = 0;
  localparam int AT_LEAST = 1;
  localparam int UNKNOWN = 2;

  // packet outcomes at the flow-table lookup
  localparam int OUT_PENDING = 0;
  localparam int OUT_IGNORED = 1;
  localparam int OUT_DISCARD = 2;
  localparam int OUT_OTHER = 3;
  localparam int OUT_MISS = 4;
  localparam int OUT_SEQ_DROP = 5;
  localparam int OUT_EARLY = 6;
  localparam int OUT_LATE = 7;
  localparam int OUT_ON_TIME = 8;
  localparam int OUT_TRUNCATED = 9;

  // partition counters, by offset (0x010 + 4c)
  localparam int FRAMES_GOOD = 0;
  localparam int FRAMES_BAD = 1;
  localparam int FRAMES_OTHER = 2;
  localparam int FLOW_MISSES = 3;
  localparam int SEQ_ERRORS = 4;
  localparam int SEQ_DROPS = 5;
  localparam int LATE_PACKETS = 6;
  localparam int EARLY_PACKETS = 7;
  localparam int DISCARDS = 8;
  localparam int PORT_COUNTERS = 9;

  // top counters, by offset (0x104 + 4c)
  localparam int LATE_WRITES = 0;
  localparam int LATE_EVENTS = 1;
  localparam int DRAIN_ERRORS = 2;
  localparam int ECC_CORRECTED = 3;
  localparam int ECC_UNCORRECTABLE = 4;
  localparam int REPORTS_DROPPED = 5;
  localparam int SYMBOLS_FORCED = 6;
  localparam int TOP_COUNTERS = 7;

  // register map
  localparam int REG_ID = 16'h0000;
  localparam int REG_VERSION = 16'h0004;
  localparam int REG_CONTROL = 16'h0008;
  localparam int REG_PRB_COUNT = 16'h000C;
  localparam int REG_STREAM_ENABLE = 16'h0010;
  localparam int REG_STATUS = 16'h0014;
  localparam int REG_CORE_STATUS = 16'h0100;
  localparam int REG_PORT_CONTROL = 16'h000;
  localparam int REG_PORT_STATUS = 16'h004;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  string port_counter_name [PORT_COUNTERS] = '{"FRAMES_GOOD", "FRAMES_BAD", "FRAMES_OTHER",
      "FLOW_MISSES", "SEQ_ERRORS", "SEQ_DROPS", "LATE_PACKETS", "EARLY_PACKETS", "DISCARDS"};
  string top_counter_name [TOP_COUNTERS] = '{"LATE_WRITES", "LATE_EVENTS", "DRAIN_ERRORS",
      "ECC_CORRECTED", "ECC_UNCORRECTABLE", "REPORTS_DROPPED", "SYMBOLS_FORCED"};

  // ------------------------------------------------------------------------
  // Clocks, resets and DUT

  real core_period = 1.0;
  real rx_period [PORTS] = '{6.400, 6.396, 6.404, 6.392, 6.408, 6.398, 6.402, 6.394};
  real rx_phase [PORTS] = '{0.0, 0.9, 1.7, 2.6, 3.3, 4.1, 4.9, 5.6};
  string test_name = "basic";

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;

  logic [63:0] mac_tdata [PORTS];
  logic [7:0] mac_tkeep [PORTS];
  logic [PORTS-1:0] mac_tlast = '0;
  logic [PORTS-1:0] mac_tuser = '0;
  logic [PORTS-1:0] mac_tvalid = '0;

  logic sym_valid = 1'b0;
  logic [7:0] sym_frame = '0;
  logic [3:0] sym_subframe = '0;
  logic [5:0] sym_slot = '0;
  logic [3:0] sym_symbol = '0;

  logic drain_req_valid = 1'b0;
  logic drain_req_ready;
  logic [7:0] drain_req_tag = '0;
  logic [3:0] drain_req_stream = '0;
  logic [6:0] drain_req_prb = '0;
  logic [6:0] drain_req_count = '0;
  logic drain_valid;
  logic [63:0] drain_data;
  logic drain_last;
  logic drain_err;
  logic drain_ecc_err;

  logic rpt_valid;
  logic [1:0] rpt_kind;
  logic [7:0] rpt_tag;
  logic [3:0] rpt_stream;
  logic [GROUPS-1:0] rpt_groups;
  logic rpt_last;

  logic cfg_clk_out;
  logic awvalid = 1'b0;
  logic awready;
  logic [15:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [15:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;

  logic [35:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #2.5 scan_clk = ~scan_clk;

  for (genvar k = 0; k < PORTS; k++) begin : g_rx_clock
    initial begin
      mac_tdata[k] = '0;
      mac_tkeep[k] = '0;
      #(rx_phase[k]);
      forever #(rx_period[k] / 2.0) rx_clk[k] = ~rx_clk[k];
    end
  end

  fhrx dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk (scan_clk),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (36'd0),
    .scan_out (scan_out),
    .rx_clk0 (rx_clk[0]),
    .rx_rst_n0 (rx_rst_n[0]),
    .mac0_tdata (mac_tdata[0]),
    .mac0_tkeep (mac_tkeep[0]),
    .mac0_tlast (mac_tlast[0]),
    .mac0_tuser (mac_tuser[0]),
    .mac0_tvalid (mac_tvalid[0]),
    .rx_clk1 (rx_clk[1]),
    .rx_rst_n1 (rx_rst_n[1]),
    .mac1_tdata (mac_tdata[1]),
    .mac1_tkeep (mac_tkeep[1]),
    .mac1_tlast (mac_tlast[1]),
    .mac1_tuser (mac_tuser[1]),
    .mac1_tvalid (mac_tvalid[1]),
    .rx_clk2 (rx_clk[2]),
    .rx_rst_n2 (rx_rst_n[2]),
    .mac2_tdata (mac_tdata[2]),
    .mac2_tkeep (mac_tkeep[2]),
    .mac2_tlast (mac_tlast[2]),
    .mac2_tuser (mac_tuser[2]),
    .mac2_tvalid (mac_tvalid[2]),
    .rx_clk3 (rx_clk[3]),
    .rx_rst_n3 (rx_rst_n[3]),
    .mac3_tdata (mac_tdata[3]),
    .mac3_tkeep (mac_tkeep[3]),
    .mac3_tlast (mac_tlast[3]),
    .mac3_tuser (mac_tuser[3]),
    .mac3_tvalid (mac_tvalid[3]),
    .rx_clk4 (rx_clk[4]),
    .rx_rst_n4 (rx_rst_n[4]),
    .mac4_tdata (mac_tdata[4]),
    .mac4_tkeep (mac_tkeep[4]),
    .mac4_tlast (mac_tlast[4]),
    .mac4_tuser (mac_tuser[4]),
    .mac4_tvalid (mac_tvalid[4]),
    .rx_clk5 (rx_clk[5]),
    .rx_rst_n5 (rx_rst_n[5]),
    .mac5_tdata (mac_tdata[5]),
    .mac5_tkeep (mac_tkeep[5]),
    .mac5_tlast (mac_tlast[5]),
    .mac5_tuser (mac_tuser[5]),
    .mac5_tvalid (mac_tvalid[5]),
    .rx_clk6 (rx_clk[6]),
    .rx_rst_n6 (rx_rst_n[6]),
    .mac6_tdata (mac_tdata[6]),
    .mac6_tkeep (mac_tkeep[6]),
    .mac6_tlast (mac_tlast[6]),
    .mac6_tuser (mac_tuser[6]),
    .mac6_tvalid (mac_tvalid[6]),
    .rx_clk7 (rx_clk[7]),
    .rx_rst_n7 (rx_rst_n[7]),
    .mac7_tdata (mac_tdata[7]),
    .mac7_tkeep (mac_tkeep[7]),
    .mac7_tlast (mac_tlast[7]),
    .mac7_tuser (mac_tuser[7]),
    .mac7_tvalid (mac_tvalid[7]),
    .sym_valid (sym_valid),
    .sym_frame (sym_frame),
    .sym_subframe (sym_subframe),
    .sym_slot (sym_slot),
    .sym_symbol (sym_symbol),
    .drain_req_valid (drain_req_valid),
    .drain_req_ready (drain_req_ready),
    .drain_req_tag (drain_req_tag),
    .drain_req_stream (drain_req_stream),
    .drain_req_prb (drain_req_prb),
    .drain_req_count (drain_req_count),
    .drain_valid (drain_valid),
    .drain_data (drain_data),
    .drain_last (drain_last),
    .drain_err (drain_err),
    .drain_ecc_err (drain_ecc_err),
    .rpt_valid (rpt_valid),
    .rpt_kind (rpt_kind),
    .rpt_tag (rpt_tag),
    .rpt_stream (rpt_stream),
    .rpt_groups (rpt_groups),
    .rpt_last (rpt_last),
    .cfg_clk_out (cfg_clk_out),
    .cfg_rst_n (cfg_rst_n),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr (awaddr),
    .s_axil_awprot (3'd0),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_wdata (wdata),
    .s_axil_wstrb (wstrb),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_bresp (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr (araddr),
    .s_axil_arprot (3'd5),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready),
    .s_axil_rdata (rdata),
    .s_axil_rresp (rresp)
  );

  // ------------------------------------------------------------------------
  // Error accounting

  int errors = 0;
  int checks = 0;

  // Loops around register accesses run to these variables, not to constants,
  // so that the simulator does not unroll them.
  int port_total = PORTS;
  int entry_total = FLOW_ENTRIES;
  int port_counter_total = PORT_COUNTERS;
  int top_counter_total = TOP_COUNTERS;
  int cycle = 0;
  int watchdog_cycles = 50000;

  function automatic void fail(string message);
    errors++;
    $error("CHECK FAILED at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void pass(string message);
    checks++;
    $display("[%0d] ok: %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog expired after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Bench model of the design state

  // configuration
  int mu = 1;
  int window_delay = 2;
  int prb_count = 85;
  logic [15:0] stream_enable = 16'hFFFF;
  bit port_enable [PORTS];
  int flow_eaxc [PORTS][FLOW_ENTRIES];
  int flow_stream [PORTS][FLOW_ENTRIES];
  bit flow_on [PORTS][FLOW_ENTRIES];
  int flow_seq [PORTS][FLOW_ENTRIES];

  // reset state
  bit core_down = 1'b1;
  bit core_quiet = 1'b1;
  int core_release_cycle = 0;
  int clear_end_cycle = 1 << 30;
  bit port_quiet [PORTS];
  bit monitors_on = 1'b0;

  // symbol time
  int symbol_cycles = 2000;
  bit symbols_running = 1'b0;
  int air_symbol = 0;
  int next_strobe = 0;
  bit tick_pending = 1'b0;
  int tick_pending_cycle = 0;
  int tick_pending_air = 0;
  bit accepting_valid = 1'b0;
  int accepting = 0;
  int last_tick_cycle = -100000;
  int tick_count = 0;
  bit forced_allowed = 1'b0;

  // grid slots
  bit slot_owned [2];
  int slot_owner [2];
  int slot_state [2];
  int slot_pass_cycle [2];
  bit received [2][STREAMS][PRBS];
  logic [GROUPS-1:0] dont_care [2][STREAMS];
  logic [31:0] grid_value [2][STREAMS][PRBS * 12];
  byte grid_known [2][STREAMS][PRBS];

  // counters
  int port_expected [PORTS][PORT_COUNTERS];
  int port_mode [PORTS][PORT_COUNTERS];
  int top_expected [TOP_COUNTERS];
  int top_mode [TOP_COUNTERS];

  // reports
  typedef struct {
    int tag;
    logic [GROUPS-1:0] groups [STREAMS];
  } symbol_report_t;

  typedef struct {
    int tag;
    int stream;
    logic [GROUPS-1:0] groups;
  } late_report_t;

  symbol_report_t forced_expected [$];
  late_report_t late_expected [$];
  logic [GROUPS-1:0] observed_groups [256][STREAMS];
  int observed_kind [256];
  int reports_seen = 0;
  longint lost_res = 0;

  // frames
  typedef struct {
    int outcome;
    int stream;
    int entry;
    int start_cycle;
  } frame_state_t;

  frame_t frames [$];
  frame_state_t frame_states [$];

  function automatic void clear_counters(int mode);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        port_expected[p][c] = 0;
        port_mode[p][c] = mode;
      end
    end
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      top_expected[c] = 0;
      top_mode[c] = mode;
    end
  endfunction

  function automatic void count_port(int port, int counter);
    port_expected[port][counter]++;
  endfunction

  function automatic void count_top(int counter);
    top_expected[counter]++;
  endfunction

  function automatic void clear_grid_model();
    for (int t = 0; t < 2; t++) begin
      slot_owned[t] = 1'b0;
      slot_owner[t] = -1;
      slot_state[t] = SLOT_EMPTY;
      slot_pass_cycle[t] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        dont_care[t][s] = '0;
        for (int p = 0; p < PRBS; p++) begin
          received[t][s][p] = 1'b0;
          grid_known[t][s][p] = GRID_ZERO;
        end
      end
    end
  endfunction

  function automatic void clear_flow_model();
    for (int p = 0; p < PORTS; p++) begin
      port_enable[p] = 1'b0;
      for (int e = 0; e < FLOW_ENTRIES; e++) begin
        flow_eaxc[p][e] = 0;
        flow_stream[p][e] = 0;
        flow_on[p][e] = 1'b0;
        flow_seq[p][e] = 0;
      end
    end
  endfunction

  function automatic int next_tick_cycle();
    if (tick_pending) begin
      return tick_pending_cycle;
    end
    return next_strobe + 3;
  endfunction

  function automatic logic [GROUPS-1:0] expected_groups(int slot, int stream);
    logic [GROUPS-1:0] groups = '0;
    int limit = (prb_count > PRBS) ? PRBS : prb_count;
    if (!stream_enable[stream]) begin
      return '0;
    end
    for (int p = 0; p < limit; p++) begin
      if (!received[slot][stream][p]) begin
        groups[p / 4] = 1'b1;
      end
    end
    return groups;
  endfunction

  // ------------------------------------------------------------------------
  // Symbol timing bus and the accepting symbol

  function automatic void apply_tick(int air);
    int a;
    int slot;
    if (core_down || cycle < core_release_cycle + 8) begin
      return;
    end
    a = symbol_wrap(air - window_delay, mu);
    slot = a % 2;
    if (slot_owned[slot] && slot_state[slot] == SLOT_OPEN) begin
      symbol_report_t snapshot;
      if (!forced_allowed) begin
        fail($sformatf("symbol %0d (tag %0d) was never closed before its slot passed to %0d",
                       slot_owner[slot], slot_owner[slot] % 256, a));
      end
      snapshot.tag = slot_owner[slot] % 256;
      for (int s = 0; s < STREAMS; s++) begin
        snapshot.groups[s] = expected_groups(slot, s);
      end
      forced_expected.push_back(snapshot);
      count_top(SYMBOLS_FORCED);
    end
    slot_owned[slot] = 1'b1;
    slot_owner[slot] = a;
    slot_state[slot] = SLOT_OPEN;
    slot_pass_cycle[slot] = cycle;
    for (int s = 0; s < STREAMS; s++) begin
      dont_care[slot][s] = '0;
      for (int p = 0; p < PRBS; p++) begin
        received[slot][s][p] = 1'b0;
      end
    end
    accepting_valid = 1'b1;
    accepting = a;
    last_tick_cycle = cycle;
    tick_count++;
  endfunction

  always @(posedge core_clk) begin
    sym_valid <= 1'b0;
    if (symbols_running && cycle == next_strobe) begin
      int frame_id;
      int subframe;
      int slot;
      int symbol_id;
      symbol_fields(air_symbol, mu, frame_id, subframe, slot, symbol_id);
      sym_valid <= 1'b1;
      sym_frame <= 8'(frame_id);
      sym_subframe <= 4'(subframe);
      sym_slot <= 6'(slot);
      sym_symbol <= 4'(symbol_id);
      tick_pending = 1'b1;
      tick_pending_cycle = cycle + 3;
      tick_pending_air = air_symbol;
      air_symbol = symbol_wrap(air_symbol + 1, mu);
      next_strobe = next_strobe + symbol_cycles;
    end
    if (tick_pending && cycle == tick_pending_cycle) begin
      tick_pending = 1'b0;
      apply_tick(tick_pending_air);
    end
  end

  // ------------------------------------------------------------------------
  // MAC drivers

  typedef struct {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic user;
    int gap;
    int frame_id;
    bit first;
  } beat_t;

  beat_t beat_queue [PORTS][$];
  int current_frame [PORTS];
  int beats_sent [PORTS];
  bit port_idle [PORTS];

  function automatic int header_bytes(frame_t f);
    return f.vlan ? 30 : 26;
  endfunction

  function automatic bit frame_is_good(frame_t f);
    return !f.bad_fcs && f.fault_section < 0 && f.cut_bytes == 0;
  endfunction

  function automatic int lookup_flow(int port, int pc_id);
    for (int e = 0; e < FLOW_ENTRIES; e++) begin
      if (flow_on[port][e] && flow_eaxc[port][e] == pc_id) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic logic [GROUPS-1:0] frame_groups(frame_t f);
    logic [GROUPS-1:0] groups = '0;
    for (int s = 0; s < f.sections; s++) begin
      groups = groups | groups_of(f.start_prb[s], f.num_prb[s]);
    end
    return groups;
  endfunction

  function automatic void expect_late(int tag, int stream, logic [GROUPS-1:0] groups);
    late_report_t report;
    report.tag = tag;
    report.stream = stream;
    report.groups = groups;
    late_expected.push_back(report);
  endfunction

  // Walk the PRBs of a frame that was accepted on time. A PRB that ends within
  // `certain` bytes of the frame was written and is in the mask; one that
  // starts below `possible` may have been.
  function automatic void apply_frame(int id, bit commit, int certain, int possible);
    frame_t f = frames[id];
    int stream = frame_states[id].stream;
    int slot = f.symbol % 2;
    bit owner_ok = slot_owned[slot] && slot_owner[slot] == f.symbol && slot_state[slot] == SLOT_OPEN;
    logic [GROUPS-1:0] touched = '0;
    int offset = header_bytes(f);
    int last_section = (f.fault_section >= 0) ? f.fault_section : f.sections;
    for (int s = 0; s < last_section; s++) begin
      offset += 6;
      for (int p = f.start_prb[s]; p < f.start_prb[s] + f.num_prb[s]; p++) begin
        int end_offset = offset + prb_bytes(f.width[s]);
        if (end_offset <= certain) begin
          touched[p / 4] = 1'b1;
          if (owner_ok) begin
            for (int k = 0; k < 12; k++) begin
              grid_value[slot][stream][12 * p + k] = re_word(f.seed, p, k, f.width[s]);
            end
            grid_known[slot][stream][p] = GRID_KNOWN;
            received[slot][stream][p] = commit;
          end
        end else if (offset < possible) begin
          if (owner_ok) begin
            grid_known[slot][stream][p] = GRID_UNKNOWN;
            dont_care[slot][stream][p / 4] = 1'b1;
          end
        end
        offset = end_offset;
      end
    end
    if (!owner_ok) begin
      count_top(LATE_EVENTS);
      top_mode[LATE_WRITES] = AT_LEAST;
      top_expected[LATE_WRITES]++;
      expect_late(f.symbol % 256, stream, touched);
      for (int p = 0; p < PRBS; p++) begin
        if (touched[p / 4] && !received[slot][stream][p]) begin
          grid_known[slot][stream][p] = GRID_UNKNOWN;
        end
      end
    end
  endfunction

  function automatic int frame_length(frame_t f);
    int length = header_bytes(f);
    for (int s = 0; s < f.sections; s++) begin
      length += 6 + f.num_prb[s] * prb_bytes(f.width[s]);
    end
    return length - f.cut_bytes;
  endfunction

  function automatic void frame_started(int port, int id);
    frame_t f = frames[id];
    int outcome;
    int entry;
    current_frame[port] = id;
    beats_sent[port] = 0;
    frame_states[id].start_cycle = cycle;
    if (f.tail && !port_quiet[port] && !core_down) begin
      frame_states[id].outcome = OUT_DISCARD;
      count_port(port, DISCARDS);
      return;
    end
    if (core_quiet || port_quiet[port] || core_down) begin
      frame_states[id].outcome = OUT_IGNORED;
      return;
    end
    if (symbols_running && f.header_fault == HEADER_OK
        && (cycle - last_tick_cycle < 150 || next_tick_cycle() - cycle < 150)) begin
      fail($sformatf("bench schedule: frame %0d on port %0d started %0d cycles after a tick",
                     id, port, cycle - last_tick_cycle));
    end
    entry = -1;
    if (!port_enable[port]) begin
      outcome = OUT_DISCARD;
      count_port(port, DISCARDS);
    end else if (f.header_fault != HEADER_OK) begin
      outcome = OUT_OTHER;
      count_port(port, FRAMES_OTHER);
    end else begin
      entry = lookup_flow(port, f.pc_id);
      if (entry < 0) begin
        outcome = OUT_MISS;
        count_port(port, FLOW_MISSES);
      end else begin
        int difference = (f.seq - flow_seq[port][entry]) & 255;
        frame_states[id].stream = flow_stream[port][entry];
        if (difference >= 128) begin
          outcome = OUT_SEQ_DROP;
          count_port(port, SEQ_DROPS);
        end else begin
          int age;
          if (difference != 0) begin
            count_port(port, SEQ_ERRORS);
          end
          age = symbol_wrap(accepting - f.symbol, mu);
          if (!accepting_valid) begin
            outcome = OUT_EARLY;
          end else if (age == 0) begin
            outcome = OUT_ON_TIME;
          end else if (age < symbol_modulus(mu) / 2) begin
            outcome = OUT_LATE;
          end else begin
            outcome = OUT_EARLY;
          end
          if (outcome == OUT_EARLY) begin
            count_port(port, EARLY_PACKETS);
          end
          if (outcome == OUT_LATE) begin
            count_port(port, LATE_PACKETS);
            expect_late(f.symbol % 256, flow_stream[port][entry], frame_groups(f));
          end
        end
      end
    end
    frame_states[id].outcome = outcome;
    frame_states[id].entry = entry;
  endfunction

  function automatic void frame_ended(int port, int id);
    frame_t f = frames[id];
    int outcome = frame_states[id].outcome;
    int entry = frame_states[id].entry;
    bit good = frame_is_good(f);
    if (outcome == OUT_ON_TIME) begin
      if (good) begin
        count_port(port, FRAMES_GOOD);
        apply_frame(id, 1'b1, 1 << 30, 1 << 30);
      end else begin
        count_port(port, FRAMES_BAD);
        apply_frame(id, 1'b0, frame_length(f), frame_length(f));
      end
    end
    if ((outcome == OUT_ON_TIME || outcome == OUT_LATE || outcome == OUT_EARLY) && good) begin
      flow_seq[port][entry] = (f.seq + 1) & 255;
    end
  endfunction

  // A reset of the MAC side ends the frame in flight. Everything that left the
  // driver more than 48 bytes before the reset is taken as written.
  function automatic void truncate_frame(int port);
    int id = current_frame[port];
    int sent = 8 * beats_sent[port];
    while (beat_queue[port].size() > 0 && !beat_queue[port][0].first) begin
      void'(beat_queue[port].pop_front());
    end
    if (id < 0 || frame_states[id].outcome == OUT_TRUNCATED) begin
      return;
    end
    if (frame_states[id].outcome == OUT_ON_TIME) begin
      count_port(port, FRAMES_BAD);
      apply_frame(id, 1'b0, sent - 48, sent + 8);
    end
    frame_states[id].outcome = OUT_TRUNCATED;
    current_frame[port] = -1;
  endfunction

  for (genvar k = 0; k < PORTS; k++) begin : g_mac
    int idle_cycles = 0;
    always @(posedge rx_clk[k]) begin
      if (idle_cycles > 0) begin
        idle_cycles--;
        mac_tvalid[k] <= 1'b0;
      end else if (beat_queue[k].size() > 0) begin
        beat_t beat;
        port_idle[k] = 1'b0;
        beat = beat_queue[k].pop_front();
        mac_tvalid[k] <= 1'b1;
        mac_tdata[k] <= beat.data;
        mac_tkeep[k] <= beat.keep;
        mac_tlast[k] <= beat.last;
        mac_tuser[k] <= beat.user;
        if (beat.first) begin
          frame_started(k, beat.frame_id);
        end
        beats_sent[k]++;
        if (beat.last && current_frame[k] == beat.frame_id) begin
          frame_ended(k, beat.frame_id);
          current_frame[k] = -1;
        end
        idle_cycles = beat.gap;
      end else begin
        mac_tvalid[k] <= 1'b0;
        port_idle[k] = 1'b1;
      end
    end
  end

  // Frames are built by one process, which keeps each send site small
  frame_t send_queue [$];

  function automatic void send(frame_t f);
    send_queue.push_back(f);
    port_idle[f.port] = 1'b0;
  endfunction

  function automatic void build_beats(frame_t f);
    byte_queue_t bytes;
    if (f.tail) begin
      for (int i = 0; i < 8; i++) begin
        bytes.push_back(8'h00);
      end
    end else begin
      bytes = build_frame(f);
    end
    queue_beats(f, bytes);
  endfunction

  function automatic void queue_beats(frame_t f, byte_queue_t bytes);
    int id = frames.size();
    frame_state_t state;
    state.outcome = OUT_PENDING;
    state.stream = -1;
    state.entry = -1;
    state.start_cycle = -1;
    frames.push_back(f);
    frame_states.push_back(state);
    port_idle[f.port] = 1'b0;
    for (int i = 0; i < bytes.size(); i += 8) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int j = 0; j < 8; j++) begin
        if (i + j < bytes.size()) begin
          beat.data[8*j+:8] = bytes[i + j];
          beat.keep[j] = 1'b1;
        end
      end
      beat.last = (i + 8 >= bytes.size());
      beat.user = beat.last && f.bad_fcs;
      beat.first = (i == 0);
      beat.frame_id = id;
      beat.gap = (f.slow_from_beat >= 0 && i / 8 >= f.slow_from_beat) ? f.slow_gap : f.gap;
      if (beat.last) begin
        beat.gap = 0;
      end
      beat_queue[f.port].push_back(beat);
    end
  endfunction

  always @(posedge core_clk) begin
    while (send_queue.size() > 0) begin
      build_beats(send_queue.pop_front());
    end
  end

  task automatic wait_ports_idle();
    bit busy = 1'b1;
    while (busy) begin
      @(posedge core_clk);
      busy = send_queue.size() > 0;
      for (int p = 0; p < PORTS; p++) begin
        if (beat_queue[p].size() > 0 || !port_idle[p]) begin
          busy = 1'b1;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Report monitor

  int report_beat = 0;
  int report_kind = 0;
  int report_tag = 0;
  int report_last_cycle = 0;
  logic [GROUPS-1:0] report_groups [STREAMS];

  function automatic void count_lost(int slot, int stream, logic [GROUPS-1:0] groups);
    for (int p = 0; p < PRBS; p++) begin
      if (groups[p / 4] && received[slot][stream][p]) begin
        lost_res += 12;
      end
    end
  endfunction

  function automatic void finish_symbol_report();
    if (report_kind == 0) begin
      int slot = report_tag % 2;
      if (!(slot_owned[slot] && slot_owner[slot] % 256 == report_tag && slot_state[slot] == SLOT_OPEN)) begin
        fail($sformatf("symbol report for tag %0d, which owns no open slot", report_tag));
        return;
      end
      for (int s = 0; s < STREAMS; s++) begin
        logic [GROUPS-1:0] expected = expected_groups(slot, s);
        logic [GROUPS-1:0] care = ~dont_care[slot][s];
        if ((report_groups[s] & care) != (expected & care)) begin
          fail($sformatf("symbol %0d stream %0d: lost groups %06h, expected %06h (don't care %06h)",
                         slot_owner[slot], s, report_groups[s], expected, dont_care[slot][s]));
          count_lost(slot, s, report_groups[s] & care);
        end
      end
    end else begin
      symbol_report_t expected;
      if (forced_expected.size() == 0) begin
        fail($sformatf("unexpected forced report for tag %0d", report_tag));
        return;
      end
      expected = forced_expected.pop_front();
      if (expected.tag != report_tag) begin
        fail($sformatf("forced report for tag %0d, expected tag %0d", report_tag, expected.tag));
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (report_groups[s] != expected.groups[s]) begin
          fail($sformatf("forced report tag %0d stream %0d: lost groups %06h, expected %06h",
                         report_tag, s, report_groups[s], expected.groups[s]));
        end
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      observed_groups[report_tag][s] = report_groups[s];
    end
    observed_kind[report_tag] = report_kind;
    reports_seen++;
  endfunction

  always @(posedge core_clk) begin
    if (monitors_on && !core_down && cycle > core_release_cycle + 8 && rpt_valid) begin
      if (rpt_kind == 2'd1) begin
        bit found;
        found = 1'b0;
        if (report_beat != 0) begin
          fail("late-data beat inside a symbol report");
          report_beat = 0;
        end
        if (!rpt_last) begin
          fail("late-data beat without rpt_last");
        end
        for (int i = 0; i < late_expected.size(); i++) begin
          if (!found && late_expected[i].tag == rpt_tag && late_expected[i].stream == rpt_stream
              && late_expected[i].groups == rpt_groups) begin
            found = 1'b1;
            late_expected.delete(i);
          end
        end
        if (!found) begin
          fail($sformatf("unexpected late-data report: tag %0d stream %0d groups %06h",
                         rpt_tag, rpt_stream, rpt_groups));
        end else begin
          $display("[%0d] late-data report: tag %0d stream %0d groups %06h", cycle, rpt_tag,
                   rpt_stream, rpt_groups);
        end
      end else if (rpt_kind == 2'd0 || rpt_kind == 2'd2) begin
        if (report_beat == 0) begin
          report_kind = rpt_kind;
          report_tag = rpt_tag;
        end else begin
          if (rpt_kind != 2'(report_kind) || rpt_tag != 8'(report_tag)) begin
            fail("symbol report changed kind or tag inside its 16 beats");
          end
          if (cycle != report_last_cycle + 1) begin
            fail("symbol report beats are not in consecutive cycles");
          end
        end
        if (rpt_stream != 4'(report_beat)) begin
          fail($sformatf("symbol report beat %0d carries stream %0d", report_beat, rpt_stream));
        end
        if (rpt_last != (report_beat == 15)) begin
          fail($sformatf("symbol report beat %0d has rpt_last %0d", report_beat, rpt_last));
        end
        report_groups[report_beat] = rpt_groups;
        report_last_cycle = cycle;
        report_beat++;
        if (report_beat == 16) begin
          report_beat = 0;
          finish_symbol_report();
          if (report_kind == 0) begin
            slot_state[report_tag % 2] = SLOT_CLOSED;
          end
          $display("[%0d] %s report for tag %0d checked", cycle, report_kind == 0 ? "symbol" : "forced",
                   report_tag);
        end
      end else begin
        fail($sformatf("report of unknown kind %0d", rpt_kind));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Drain driver and monitor

  typedef struct {
    int tag;
    int stream;
    int prb;
    int count;
    int symbol;
    bit refuse;
    bit loose;
    int accept_cycle;
    int beats;
  } drain_t;

  drain_t drain_pending [$];
  drain_t drain_inflight [$];
  int drain_latency_max = 0;
  longint drain_res = 0;
  int drain_first_beat = -1;
  int drain_last_beat = -1;

  function automatic void drain_request(int symbol_tag, int stream, int prb, int count);
    drain_t request;
    request.tag = symbol_tag & 255;
    request.stream = stream;
    request.prb = prb;
    request.count = count;
    request.symbol = -1;
    request.refuse = 1'b0;
    request.loose = 1'b0;
    request.accept_cycle = -1;
    request.beats = 0;
    drain_pending.push_back(request);
  endfunction

  function automatic void drain_accepted(drain_t request);
    int slot = request.tag % 2;
    bit target_ok = slot_owned[slot] && slot_owner[slot] % 256 == request.tag
                    && slot_state[slot] == SLOT_CLOSED;
    request.symbol = target_ok ? slot_owner[slot] : -1;
    request.refuse = request.count == 0 || request.prb + request.count > PRBS || !target_ok;
    request.loose = cycle - last_tick_cycle <= 3 || next_tick_cycle() - cycle <= 3;
    request.accept_cycle = cycle;
    if (core_down || cycle < clear_end_cycle) begin
      fail("drain request accepted before the grid clear ended");
    end
    if (request.refuse && !request.loose) begin
      count_top(DRAIN_ERRORS);
    end
    drain_inflight.push_back(request);
  endfunction

  always @(posedge core_clk) begin
    if (drain_req_valid && drain_req_ready) begin
      drain_accepted(drain_pending.pop_front());
    end
    if (drain_pending.size() > 0) begin
      drain_req_valid <= 1'b1;
      drain_req_tag <= 8'(drain_pending[0].tag);
      drain_req_stream <= 4'(drain_pending[0].stream);
      drain_req_prb <= 7'(drain_pending[0].prb);
      drain_req_count <= 7'(drain_pending[0].count);
    end else begin
      drain_req_valid <= 1'b0;
    end
  end

  int words_checked = 0;

  function automatic void check_drain_word(drain_t request, int index, logic [31:0] word);
    int slot = request.tag % 2;
    int p = index / 12;
    bit owned = slot_owned[slot] && slot_owner[slot] == request.symbol;
    if (index >= 12 * PRBS) begin
      return;
    end
    if (owned && received[slot][request.stream][p] && grid_known[slot][request.stream][p] == GRID_KNOWN) begin
      words_checked++;
      if (word != grid_value[slot][request.stream][index]) begin
        fail($sformatf("drain symbol %0d stream %0d RE %0d: %08h, expected %08h", request.symbol,
                       request.stream, index, word, grid_value[slot][request.stream][index]));
        lost_res++;
      end
    end else if (grid_known[slot][request.stream][p] == GRID_ZERO) begin
      words_checked++;
      if (word != 0) begin
        fail($sformatf("drain symbol %0d stream %0d RE %0d: %08h, expected 0 (not written since the clear)",
                       request.symbol, request.stream, index, word));
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (monitors_on && !core_down && cycle > core_release_cycle + 8) begin
      if (drain_ecc_err && drain_valid) begin
        fail("drain_ecc_err without any error injected");
      end
      if (drain_valid) begin
        drain_t request;
        if (drain_inflight.size() == 0) begin
          fail("drain beat without a request");
        end else begin
          request = drain_inflight[0];
          if (request.beats == 0) begin
            int latency;
            latency = cycle - request.accept_cycle;
            if (latency > drain_latency_max) begin
              drain_latency_max = latency;
            end
            if (latency > 7) begin
              fail($sformatf("drain first beat %0d cycles after acceptance", latency));
            end
          end
          if (request.beats == 0 && drain_err && drain_last && (request.refuse || request.loose)) begin
            if (drain_data != '0) begin
              fail("refused drain request returned nonzero data");
            end
            if (request.loose && !request.refuse) begin
              count_top(DRAIN_ERRORS);
            end
            void'(drain_inflight.pop_front());
          end else begin
            int slot;
            bit passed;
            bit last_expected;
            slot = request.tag % 2;
            passed = !(slot_owned[slot] && slot_owner[slot] == request.symbol);
            last_expected = request.beats == 6 * request.count - 1;
            if (request.refuse) begin
              fail($sformatf("drain request tag %0d stream %0d PRB %0d count %0d was not refused",
                             request.tag, request.stream, request.prb, request.count));
            end
            if (drain_err) begin
              if (!passed && !request.loose) begin
                fail($sformatf("drain_err on beat %0d of tag %0d before its deadline", request.beats,
                               request.tag));
              end
            end else begin
              if (passed && cycle - slot_pass_cycle[slot] > 8) begin
                fail($sformatf("drain beat %0d of tag %0d read %0d cycles after the deadline without drain_err",
                               request.beats, request.tag, cycle - slot_pass_cycle[slot]));
              end
              check_drain_word(request, 12 * request.prb + 2 * request.beats, drain_data[31:0]);
              check_drain_word(request, 12 * request.prb + 2 * request.beats + 1, drain_data[63:32]);
              drain_res += 2;
            end
            if (drain_last != last_expected) begin
              fail($sformatf("drain_last %0d on beat %0d of %0d", drain_last, request.beats,
                             6 * request.count));
            end
            if (drain_first_beat < 0) begin
              drain_first_beat = cycle;
            end
            drain_last_beat = cycle;
            drain_inflight[0].beats++;
            if (last_expected || drain_last) begin
              void'(drain_inflight.pop_front());
            end
          end
        end
      end
    end
  end

  task automatic wait_drains();
    int limit = cycle + 20000;
    while ((drain_pending.size() > 0 || drain_inflight.size() > 0) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (drain_pending.size() > 0 || drain_inflight.size() > 0) begin
      fail("drain requests did not complete");
      drain_pending.delete();
      drain_inflight.delete();
    end
  endtask

  // ------------------------------------------------------------------------
  // AXI4-Lite master on cfg_clk_out

  int cfg_edges = 0;
  always @(posedge cfg_clk_out) begin
    cfg_edges++;
  end

  // cfg_clk_out runs at half the core clock unless both resets are low
  int cfg_window_start = 0;
  int cfg_window_edges = 0;
  int cfg_run_cycles = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n && !cfg_rst_n) begin
      cfg_run_cycles <= 0;
    end else begin
      cfg_run_cycles <= cfg_run_cycles + 1;
      if (cfg_run_cycles == 8 || (cfg_run_cycles > 8 && cycle - cfg_window_start == 64)) begin
        if (cfg_run_cycles > 8 && monitors_on
            && (cfg_edges - cfg_window_edges < 31 || cfg_edges - cfg_window_edges > 33)) begin
          fail($sformatf("cfg_clk_out gave %0d edges in 64 core cycles", cfg_edges - cfg_window_edges));
        end
        cfg_window_start <= cycle;
        cfg_window_edges <= cfg_edges;
      end
    end
  end

  // AXI ready and response signals stay low through a register reset
  int cfg_reset_edges = 0;
  always @(posedge cfg_clk_out) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (monitors_on && cfg_reset_edges > 4 && (awready || wready || arready || bvalid || rvalid)) begin
        fail($sformatf("AXI4-Lite slave signals during cfg_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));
      end
    end else begin
      cfg_reset_edges = 0;
    end
  end

  // Requests go through one master process, so that each access site stays small
  localparam int AXI_READ = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_WRITE_READ = 2;

  typedef struct {
    int kind;
    int address;
    logic [31:0] data;
    bit release_cfg;
    bit release_core;
    int limit;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_read_data;
  logic [1:0] axi_response;
  logic [1:0] axi_read_response;
  bit axi_answered;
  int axi_write_wait;
  int axi_read_wait;
  int axi_answer_cycle;

  function automatic void core_released();
    core_down = 1'b0;
    core_release_cycle = cycle;
    clear_end_cycle = cycle + 2048;
  endfunction

  // The master is a plain clocked process: a process that waits on the design's
  // cfg_clk_out inside a task can resume after the slave's flops have updated.
  bit axi_active = 1'b0;
  axi_request_t axi_current;
  int axi_waited;
  bit address_done;
  bit data_done;
  bit read_address_done;
  bit write_answered;
  bit read_answered;
  int aw_handshakes = 0;
  int ar_handshakes = 0;

  always @(posedge cfg_clk_out) begin
    if (!axi_active) begin
      if (axi_requests.size() > 0) begin
        axi_current = axi_requests.pop_front();
        axi_active = 1'b1;
        axi_waited = 0;
        address_done = axi_current.kind == AXI_READ;
        data_done = axi_current.kind == AXI_READ;
        read_address_done = axi_current.kind == AXI_WRITE;
        write_answered = axi_current.kind == AXI_READ;
        read_answered = axi_current.kind == AXI_WRITE;
        axi_response = 2'bxx;
        axi_read_response = 2'bxx;
        axi_read_data = 'x;
        axi_write_wait = -1;
        axi_read_wait = -1;
        if (axi_current.release_cfg) begin
          cfg_rst_n <= 1'b1;
        end
        if (axi_current.release_core) begin
          core_rst_n <= 1'b1;
          core_released();
        end
        if (axi_current.kind != AXI_READ) begin
          awvalid <= 1'b1;
          awaddr <= 16'(axi_current.address);
          wvalid <= 1'b1;
          wdata <= axi_current.data;
          wstrb <= (axi_current.kind == AXI_WRITE) ? 4'($urandom) : 4'h0;
          bready <= 1'b1;
        end
        if (axi_current.kind != AXI_WRITE) begin
          arvalid <= 1'b1;
          araddr <= 16'(axi_current.address);
          rready <= 1'b1;
        end
      end
    end else begin
      axi_waited++;
      if (!address_done && awready) begin
        address_done = 1'b1;
        awvalid <= 1'b0;
        aw_handshakes++;
      end
      if (!data_done && wready) begin
        data_done = 1'b1;
        wvalid <= 1'b0;
      end
      if (!read_address_done && arready) begin
        read_address_done = 1'b1;
        arvalid <= 1'b0;
        ar_handshakes++;
      end
      if (!write_answered && bvalid) begin
        if (!(address_done && data_done)) begin
          fail("write response before both address and data were taken");
        end
        axi_response = bresp;
        axi_write_wait = axi_waited;
        axi_answer_cycle = cycle;
        write_answered = 1'b1;
        bready <= 1'b0;
      end
      if (!read_answered && rvalid) begin
        if (!read_address_done) begin
          fail("read response before the address was taken");
        end
        axi_read_response = rresp;
        axi_read_data = rdata;
        axi_read_wait = axi_waited;
        axi_answer_cycle = cycle;
        read_answered = 1'b1;
        rready <= 1'b0;
      end
      if ((write_answered && read_answered) || axi_waited >= axi_current.limit) begin
        if (axi_current.kind == AXI_READ) begin
          axi_response = axi_read_response;
        end
        axi_answered = write_answered && read_answered;
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        bready <= 1'b0;
        arvalid <= 1'b0;
        rready <= 1'b0;
        axi_active = 1'b0;
        axi_completed++;
      end
    end
  end

  task automatic axi_access(input int kind, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic [1:0] response,
                            output bit answered, input bit release_cfg = 1'b0,
                            input bit release_core = 1'b0, input int limit = 300);
    axi_request_t request;
    int ticket = axi_issued;
    axi_issued++;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.release_cfg = release_cfg;
    request.release_core = release_core;
    request.limit = limit;
    axi_requests.push_back(request);
    while (axi_completed <= ticket) begin
      @(posedge core_clk);
    end
    read_data = axi_read_data;
    response = axi_response;
    answered = axi_answered;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] response;
    bit answered;
    axi_access(AXI_WRITE, address, data, unused, response, answered);
    if (!answered) begin
      fail($sformatf("write to %04h got no response", address));
    end else if (response != OKAY) begin
      fail($sformatf("write to %04h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_access(AXI_READ, address, 0, data, response, answered);
    if (!answered) begin
      fail($sformatf("read of %04h got no response", address));
    end else if (response != OKAY) begin
      fail($sformatf("read of %04h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic check_reg(input int address, input logic [31:0] expected, input string name,
                           input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, expected));
    end else begin
      checks++;
    end
  endtask

  function automatic int port_base(int port);
    return 16'h1000 + 16'h400 * port;
  endfunction

  task automatic write_flow(int port, int entry, int eaxc, int stream, bit enable);
    reg_write(port_base(port) + 16'h200 + 8 * entry, {enable, 11'd0, 4'(stream), 16'(eaxc)});
    if (entry < FLOW_ENTRIES) begin
      flow_eaxc[port][entry] = eaxc;
      flow_stream[port][entry] = stream;
      flow_on[port][entry] = enable;
    end
  endtask

  task automatic write_flow_seq(int port, int entry, int seq);
    reg_write(port_base(port) + 16'h204 + 8 * entry, 32'(seq & 255));
    if (entry < FLOW_ENTRIES) begin
      flow_seq[port][entry] = seq & 255;
    end
  endtask

  task automatic write_port_enable(int port, bit enable);
    reg_write(port_base(port) + REG_PORT_CONTROL, 32'(enable));
    port_enable[port] = enable;
  endtask

  task automatic check_counters(string label);
    logic [31:0] value;
    int mismatches = 0;
    for (int p = 0; p < port_total; p++) begin
      for (int c = 0; c < port_counter_total; c++) begin
        reg_read(port_base(p) + 16'h010 + 4 * c, value);
        if ((port_mode[p][c] == EXACT && value != 32'(port_expected[p][c]))
            || (port_mode[p][c] == AT_LEAST && value < 32'(port_expected[p][c]))) begin
          fail($sformatf("%s: port %0d %s is %0d, expected %s%0d", label, p, port_counter_name[c],
                         value, port_mode[p][c] == AT_LEAST ? "at least " : "", port_expected[p][c]));
          mismatches++;
        end
      end
    end
    for (int c = 0; c < top_counter_total; c++) begin
      reg_read(16'h0104 + 4 * c, value);
      if ((top_mode[c] == EXACT && value != 32'(top_expected[c]))
          || (top_mode[c] == AT_LEAST && value < 32'(top_expected[c]))) begin
        fail($sformatf("%s: %s is %0d, expected %s%0d", label, top_counter_name[c], value,
                       top_mode[c] == AT_LEAST ? "at least " : "", top_expected[c]));
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      pass($sformatf("%s: all counters as expected", label));
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_tick();
    int seen = tick_count;
    int limit = cycle + 4 * symbol_cycles + 100;
    while (tick_count == seen && cycle < limit) begin
      @(posedge core_clk);
    end
    if (tick_count == seen) begin
      fail("no tick within four symbol periods");
    end
  endtask

  // Wait for the symbol after the given one to become the accepting symbol
  task automatic wait_next(int symbol);
    int target = symbol_wrap(symbol + 1, mu);
    int limit = cycle + 2 * symbol_cycles + 100;
    while (!(accepting_valid && accepting == target) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!(accepting_valid && accepting == target)) begin
      fail($sformatf("bench timing: symbol %0d never became accepting (now %0d)", target, accepting));
    end
  endtask

  task automatic wait_window(int offset);
    while (cycle < last_tick_cycle + offset) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit symbol_closed(int symbol);
    int slot = symbol % 2;
    return slot_owned[slot] && slot_owner[slot] == symbol && slot_state[slot] == SLOT_CLOSED;
  endfunction

  task automatic wait_closed(int symbol);
    int limit = cycle + 3 * symbol_cycles;
    while (!symbol_closed(symbol) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!symbol_closed(symbol)) begin
      fail($sformatf("symbol %0d was not reported closed", symbol));
    end
  endtask

  task automatic start_symbols(int first_symbol);
    @(posedge core_clk);
    air_symbol = symbol_wrap(first_symbol, mu);
    next_strobe = cycle + 20;
    symbols_running = 1'b1;
  endtask

  function automatic int pc(int port, int index);
    return 16'h1000 + 16'h100 * port + index;
  endfunction

  task automatic program_default_flows();
    for (int p = 0; p < port_total; p++) begin
      write_flow(p, 0, pc(p, 0), 2 * p, 1'b1);
      write_flow(p, 1, pc(p, 1), 2 * p + 1, 1'b1);
      write_port_enable(p, 1'b1);
    end
  endtask

  task automatic wait_grid_ready();
    logic [31:0] value = '0;
    int limit = cycle + 6000;
    while (value[0] !== 1'b1 && cycle < limit) begin
      reg_read(REG_CORE_STATUS, value);
    end
    if (value[0] !== 1'b1) begin
      fail("GRID_READY never rose");
    end
    if (cycle < clear_end_cycle - 20) begin
      fail($sformatf("GRID_READY rose %0d cycles after the core reset, before the 2048-cycle clear",
                     cycle - core_release_cycle));
    end
  endtask

  // After a reset of its MAC side a port discards beats up to the first tlast,
  // since the MAC may still be in a frame. A one-beat frame ends that.
  function automatic frame_t tail_frame(int port);
    frame_t f = new_frame(port, 0, 0, 0, mu, 0, 0, 8, 0);
    f.tail = 1'b1;
    return f;
  endfunction

  // Initial reset: the core side first, so that cfg_clk_out runs while the
  // register side is still held and its synchronizers flush.
  task automatic power_on();
    clear_counters(EXACT);
    clear_grid_model();
    clear_flow_model();
    for (int p = 0; p < PORTS; p++) begin
      port_quiet[p] = 1'b0;
      current_frame[p] = -1;
      beats_sent[p] = 0;
      port_idle[p] = 1'b1;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    wait_cycles(40);
    core_rst_n <= 1'b1;
    core_release_cycle = cycle;
    clear_end_cycle = cycle + 2048;
    core_down = 1'b0;
    wait_cycles(30);
    @(posedge cfg_clk_out);
    cfg_rst_n <= 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] <= 1'b1;
    end
    wait_cycles(12);
    monitors_on = 1'b1;

    // ends the frame that each MAC may have been in, once both sides run
    wait_cycles(150);
    for (int p = 0; p < PORTS; p++) begin
      send(tail_frame(p));
    end
    wait_ports_idle();
  endtask

  // An optional probe frame goes out before the first tick, when every packet is early.
  task automatic setup_defaults(int first_symbol, bit probe = 1'b0);
    power_on();
    start_defaults(first_symbol, probe);
  endtask

  task automatic start_defaults(int first_symbol, bit probe = 1'b0);
    check_reg(REG_ID, 32'h46485258, "ID");
    check_reg(REG_VERSION, 32'h00010000, "VERSION");
    check_reg(REG_CONTROL, 32'h00000021, "CONTROL");
    program_default_flows();
    wait_grid_ready();
    core_quiet = 1'b0;
    if (probe) begin
      send(new_frame(7, pc(7, 0), 0, first_symbol, mu, 0, 4, 8, 1));
      wait_ports_idle();
      wait_cycles(200);
    end
    start_symbols(first_symbol);
    wait_tick();
  endtask

  function automatic frame_t frame_for(int port, int index, int seq, int symbol, int start_prb,
                                       int num_prb, int width);
    return new_frame(port, pc(port, index), seq, symbol, mu, start_prb, num_prb, width,
                     int'($urandom));
  endfunction

  task automatic drain_all_written(int symbol);
    int slot = symbol % 2;
    for (int s = 0; s < STREAMS; s++) begin
      int first = -1;
      for (int p = 0; p <= PRBS; p++) begin
        bit hit = p < PRBS && received[slot][s][p];
        if (hit && first < 0) begin
          first = p;
        end
        if (!hit && first >= 0) begin
          drain_request(symbol, s, first, p - first);
          first = -1;
        end
      end
    end
    wait_drains();
  endtask

  task automatic check_group(int symbol, int stream, int group, bit lost, string label);
    logic [GROUPS-1:0] groups = observed_groups[symbol % 256][stream];
    string outcome = groups[group] ? "lost" : "received";
    if (groups[group] !== lost) begin
      fail($sformatf("%s: symbol %0d stream %0d group %0d reported %s", label, symbol, stream, group,
                     outcome));
    end else begin
      pass($sformatf("%s: symbol %0d stream %0d group %0d reported %s", label, symbol, stream, group,
                     outcome));
    end
  endtask

  // Finish: let the last symbol close, then every expectation must be met
  task automatic finish_run();
    wait_ports_idle();
    wait_drains();
    if (symbols_running && accepting_valid) begin
      int last = accepting;
      wait_next(last);
      wait_closed(last);
    end
    wait_cycles(200);
    if (late_expected.size() > 0) begin
      fail($sformatf("%0d late-data reports never arrived (first: tag %0d stream %0d groups %06h)",
                     late_expected.size(), late_expected[0].tag, late_expected[0].stream,
                     late_expected[0].groups));
    end
    if (forced_expected.size() > 0) begin
      fail($sformatf("%0d forced reports never arrived", forced_expected.size()));
    end
    check_counters("end of run");
    $display("SUMMARY test %s: %0d named checks passed, %0d symbol reports and %0d drained REs compared, %0d errors, max drain latency %0d",
             test_name, checks, reports_seen, words_checked, errors, drain_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Runs

  task automatic run_basic();
    int a;
    int b;
    int seq [PORTS][2];
    frame_t f;
    logic [31:0] value;

    // Start at the last symbol before the wrap of the symbol number, so that
    // the run crosses it.
    symbol_cycles = 3000;
    setup_defaults(1, 1'b1);
    a = accepting;
    for (int p = 0; p < PORTS; p++) begin
      seq[p][0] = 0;
      seq[p][1] = 0;
    end
    seq[7][0] = 1;
    write_port_enable(6, 1'b0);
    wait_window(200);

    // good traffic on most ports
    send(frame_for(0, 0, seq[0][0]++, a, 0, 85, 8));
    f = frame_for(1, 0, seq[1][0]++, a, 0, 40, 9);
    f.vlan = 1'b1;
    send(f);
    send(frame_for(2, 0, seq[2][0]++, a, 0, 50, 12));
    send(frame_for(5, 1, seq[5][1]++, a, 50, 35, 16));
    f = frame_for(3, 0, seq[3][0]++, a, 10, 20, 14);
    f.pad_bytes = 20;
    send(f);
    f = frame_for(7, 1, seq[7][1]++, a, 3, 12, 10);
    f.gap = 3;
    send(f);

    // frames that are not IQ data, one per header check
    for (int fault = 1; fault < HEADER_FAULTS; fault++) begin
      f = frame_for(4, 0, seq[4][0], a, 0, 2, 8);
      f.header_fault = fault;
      send(f);
    end

    // a flow miss, a disabled port, a late and an early packet
    f = frame_for(5, 0, 0, a, 0, 4, 8);
    f.pc_id = 16'h7777;
    send(f);
    send(frame_for(6, 0, seq[6][0], a, 0, 8, 8));
    send(frame_for(7, 0, seq[7][0]++, symbol_wrap(a - 1, mu), 8, 8, 8));
    send(frame_for(7, 0, seq[7][0]++, symbol_wrap(a + 1, mu), 20, 8, 8));
    wait_ports_idle();

    // the next symbol is past the wrap
    wait_next(a);
    b = accepting;
    wait_closed(a);
    wait_window(200);
    send(frame_for(0, 1, seq[0][1]++, b, 5, 60, 8));
    send(frame_for(5, 0, seq[5][0]++, b, 0, 85, 11));

    // drain every PRB written in a, and a stream never written, which reads zero
    drain_all_written(a);
    drain_request(a, 15, 0, 85);
    drain_request(a, 13, 40, 45);
    wait_drains();
    pass("drains of the first symbol checked");

    // refused requests
    drain_request(a, 0, 0, 0);
    drain_request(a, 0, 80, 6);
    drain_request(a + 9, 0, 0, 4);
    drain_request(b, 0, 0, 4);
    wait_drains();
    pass("refused drain requests checked");

    wait_next(b);
    wait_closed(b);
    drain_all_written(b);
    if (a == symbol_modulus(mu) - 1 && b == 0) begin
      pass($sformatf("symbol number wrapped from %0d to %0d", a, b));
    end else begin
      fail($sformatf("bench timing: symbols %0d and %0d do not cross the wrap", a, b));
    end

    // configuration registers as written
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS.CORE_IN_RESET set in normal operation");
    end
    finish_run();
  endtask

  task automatic run_widths();
    int a;
    frame_t f;
    symbol_cycles = 1500;
    setup_defaults(1000);
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        wait_tick();
      end
      a = accepting;
      wait_window(200);
      for (int w = 8; w <= 16; w++) begin
        int port = (w - 8) % PORTS;
        int index = (w == 16) ? 1 : 0;
        f = frame_for(port, index, round, a, ((w - 8) * 7 + round * 11) % 60, 20, w);
        f.vlan = round[0];
        send(f);
      end
      wait_ports_idle();
      wait_next(a);
      wait_closed(a);
      drain_all_written(a);
      pass($sformatf("mantissa widths 8 to 16 drained for symbol %0d", a));
    end
    finish_run();
  endtask

  task automatic run_sequence();
    int a;
    frame_t f;
    logic [31:0] value;
    setup_defaults(5000);

    // two entries for one eAxC ID on port 3: the lower index wins
    write_flow(3, 2, 16'h0BAD, 7, 1'b1);
    write_flow(3, 3, 16'h0BAD, 9, 1'b1);
    write_flow(3, 5, 16'h0FED, 11, 1'b0);
    write_flow_seq(2, 0, 100);
    write_flow_seq(2, 1, 255);
    wait_tick();
    a = accepting;
    wait_window(200);

    // port 0: in order, a gap of two, a reordered and a duplicate packet
    send(frame_for(0, 0, 0, a, 0, 4, 8));
    send(frame_for(0, 0, 1, a, 4, 4, 8));
    send(frame_for(0, 0, 4, a, 8, 4, 8));
    send(frame_for(0, 0, 3, a, 12, 4, 8));
    send(frame_for(0, 0, 4, a, 16, 4, 8));
    send(frame_for(0, 0, 5, a, 20, 4, 8));

    // port 1: a gap then the missing packet, which comes too late
    send(frame_for(1, 0, 0, a, 0, 8, 9));
    send(frame_for(1, 0, 2, a, 8, 8, 9));
    send(frame_for(1, 0, 1, a, 16, 8, 9));

    // port 2: sequence set by software, then wrap of the sequence number
    send(frame_for(2, 0, 100, a, 0, 10, 10));
    send(frame_for(2, 1, 255, a, 0, 4, 8));
    send(frame_for(2, 1, 0, a, 4, 4, 8));

    // port 3: duplicate entries and a disabled entry
    f = frame_for(3, 0, 0, a, 30, 10, 8);
    f.pc_id = 16'h0BAD;
    send(f);
    f = frame_for(3, 0, 0, a, 40, 10, 8);
    f.pc_id = 16'h0FED;
    send(f);

    // port 4: early and late packets
    send(frame_for(4, 0, 0, symbol_wrap(a + 1, mu), 0, 8, 8));
    send(frame_for(4, 0, 1, symbol_wrap(a - 1, mu), 8, 12, 8));
    send(frame_for(4, 0, 2, symbol_wrap(a - 3, mu), 40, 5, 8));
    send(frame_for(4, 0, 3, symbol_wrap(a + 7, mu), 0, 8, 8));
    send(frame_for(4, 1, 0, symbol_wrap(a - 100, mu), 60, 25, 8));
    send(frame_for(4, 0, 4, a, 20, 8, 8));
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_all_written(a);
    check_group(a, 0, 3, 1'b1, "duplicate packet dropped");
    check_group(a, 0, 5, 1'b0, "packet after a sequence gap accepted");
    check_group(a, 2, 4, 1'b1, "reordered packet dropped");
    check_group(a, 7, 8, 1'b0, "lowest matching flow entry wins");
    check_group(a, 9, 8, 1'b1, "higher matching flow entry unused");

    // expected sequence numbers read back
    for (int p = 0; p < port_total - 3; p++) begin
      for (int e = 0; e < port_total - 6; e++) begin
        check_reg(port_base(p) + 16'h204 + 8 * e, 32'(flow_seq[p][e]),
                  $sformatf("FLOW_SEQ port %0d entry %0d", p, e));
      end
    end
    check_reg(port_base(3) + 16'h204 + 8 * 2, 32'(flow_seq[3][2]), "FLOW_SEQ port 3 entry 2");
    reg_read(port_base(3) + 16'h200 + 8 * 5, value);
    if (value !== 32'h000B_0FED) begin
      fail($sformatf("disabled FLOW_ENTRY reads %08h", value));
    end
    finish_run();
  endtask

  task automatic run_review();
    int a;
    int k;
    frame_t f;
    frame_t slow;
    setup_defaults(20000);
    write_flow(2, 2, pc(2, 2), 2, 1'b1);
    write_flow(3, 2, pc(3, 2), 2, 1'b1);
    write_flow(4, 2, pc(4, 2), 8, 1'b1);
    write_flow(5, 2, pc(5, 2), 8, 1'b1);
    wait_tick();
    a = accepting;
    wait_window(200);

    // R1: a 4-PRB group split across two packets, the second lost
    send(frame_for(0, 0, 0, a, 0, 43, 9));

    // R2: good packets on stream 2, then bad frames over their PRBs
    send(frame_for(1, 0, 0, a, 0, 20, 8));
    send(frame_for(2, 2, 0, a, 40, 20, 8));
    wait_ports_idle();
    wait_cycles(300);
    f = frame_for(3, 2, 0, a, 8, 8, 8);
    f.bad_fcs = 1'b1;
    send(f);
    f = frame_for(3, 2, 0, a, 44, 8, 8);
    f.bad_fcs = 1'b1;
    send(f);
    wait_ports_idle();

    wait_next(a);
    wait_closed(a);
    check_group(a, 0, 9, 1'b0, "R1 PRBs 36-39");
    check_group(a, 0, 10, 1'b1, "R1 group split across packets");
    check_group(a, 2, 2, 1'b1, "R2 bad frame over a good packet");
    check_group(a, 2, 4, 1'b0, "R2 PRBs outside the bad frame");
    check_group(a, 2, 11, 1'b1, "R2 corrupted startPrbu");
    check_group(a, 2, 14, 1'b0, "R2 PRBs outside the corrupted range");
    drain_all_written(a);

    // the next packet of the R1 flow shows the sequence gap
    wait_window(200);
    k = accepting;
    send(frame_for(0, 0, 2, k, 0, 4, 8));
    drain_request(k, 0, 0, 4);
    drain_request(a + 77, 0, 0, 4);
    wait_drains();
    pass("wrong-tag and early drain requests refused");
    wait_ports_idle();

    // R5: a packet for k that ends after k + 2 took its slot
    wait_next(k);
    wait_closed(k);
    k = accepting;
    forced_allowed = 1'b1;
    wait_window(300);
    slow = frame_for(4, 2, 0, k, 0, 20, 8);
    slow.slow_from_beat = 6;
    slow.slow_gap = (28 * symbol_cycles / 10 - 300) * 10 / 64 / 61 - 1;
    send(slow);
    wait_next(k);
    wait_window(300);
    drain_request(k, 8, 0, 20);
    wait_drains();
    pass("drain of a symbol held open by a stalled port refused");
    wait_next(symbol_wrap(k + 1, mu));
    if (accepting != symbol_wrap(k + 2, mu)) begin
      fail("R5 bench timing lost");
    end
    wait_window(200);
    send(frame_for(5, 2, 0, accepting, 0, 20, 8));
    drain_request(k, 8, 0, 20);
    wait_drains();
    k = accepting;
    wait_next(k);
    wait_closed(k);
    forced_allowed = 1'b0;
    drain_request(k, 8, 0, 20);
    wait_drains();
    if (observed_kind[symbol_wrap(k - 2, mu) % 256] != 2) begin
      fail("R5 symbol held open was not reported as forced");
    end else begin
      pass("R5 symbol held open reported as forced");
    end

    // a drain across its deadline: beats after the tick carry drain_err
    wait_window(symbol_cycles - 200);
    drain_request(k, 8, 0, 20);
    drain_request(k, 0, 0, 85);
    wait_drains();
    pass("drain across its deadline flagged");
    finish_run();
  endtask

  task automatic run_sections();
    int a;
    frame_t f;
    symbol_cycles = 3000;
    setup_defaults(30000);
    write_flow(2, 2, pc(2, 2), 2, 1'b1);
    for (int e = 2; e < 10; e++) begin
      write_flow(4, e, pc(4, e), 6, 1'b1);
    end
    wait_tick();
    a = accepting;
    wait_window(200);

    // good multi-section frames
    f = frame_for(0, 0, 0, a, 0, 10, 8);
    add_section(f, 20, 10, 12);
    add_section(f, 40, 5, 16);
    add_section(f, 70, 15, 9);
    f.vlan = 1'b1;
    send(f);
    f = frame_for(1, 0, 0, a, 0, 10, 8);
    add_section(f, 20, 10, 8);
    send(f);
    f = frame_for(3, 0, 0, a, 0, 40, 8);
    send(f);
    f = frame_for(5, 0, 0, a, 10, 10, 13);
    add_section(f, 60, 3, 15);
    f.pad_bytes = 100;
    send(f);
    wait_ports_idle();
    wait_cycles(300);

    // two sections, bad last beat: both sections invalidated
    f = frame_for(2, 2, 0, a, 0, 10, 8);
    add_section(f, 20, 10, 8);
    f.bad_fcs = 1'b1;
    send(f);

    // malformed frames over committed PRBs of stream 6
    for (int fault = 1; fault < SECTION_FAULTS; fault++) begin
      f = frame_for(4, fault + 1, 0, a, 4 * (fault - 1), 4, 8);
      add_section(f, 60, 4, 8);
      f.fault_section = 1;
      f.section_fault = fault;
      send(f);
    end
    f = frame_for(4, 8, 0, a, 24, 8, 8);
    f.cut_bytes = 30;
    send(f);
    wait_ports_idle();

    wait_next(a);
    wait_closed(a);
    check_group(a, 2, 0, 1'b1, "two-section bad frame, first section");
    check_group(a, 2, 6, 1'b1, "two-section bad frame, second section");
    check_group(a, 6, 0, 1'b1, "section before a malformed header invalidated");
    check_group(a, 6, 9, 1'b0, "PRBs after the malformed frames kept");
    drain_all_written(a);

    // a good frame after a bad one over the same PRBs is received again
    wait_window(200);
    a = accepting;
    f = frame_for(1, 1, 0, a, 0, 16, 8);
    f.bad_fcs = 1'b1;
    send(f);
    wait_ports_idle();
    wait_cycles(200);
    send(frame_for(1, 1, 0, a, 0, 16, 8));
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    check_group(a, 3, 0, 1'b0, "commit after an invalidate");
    drain_all_written(a);

    // Late packets without sections, good and bad, each get a late-data beat
    // with the stream of their own flow (2), after a frame of flow 1 on port 1,
    // which writes stream 3.
    wait_window(200);
    a = accepting;
    send(frame_for(1, 1, flow_seq[1][1], a, 28, 4, 8));
    f = frame_for(1, 0, flow_seq[1][0], symbol_wrap(a - 1, mu), 0, 0, 8);
    f.sections = 0;
    send(f);
    f = frame_for(1, 0, flow_seq[1][0] + 1, symbol_wrap(a - 1, mu), 0, 0, 8);
    f.sections = 0;
    f.bad_fcs = 1'b1;
    send(f);
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    check_group(a, 3, 7, 1'b0, "frame of flow 1 before the late packets");
    drain_all_written(a);
    finish_run();
  endtask

  // The core side goes into reset while a frame is in flight and while an
  // AXI4-Lite access to a core-side register is pending.
  task automatic core_reset_during(bit write_access);
    logic [1:0] response;
    bit answered;
    logic [31:0] value;
    int release_cycle;

    // the pending access is answered with SLVERR
    fork
      begin
        if (write_access) begin
          axi_access(AXI_WRITE, port_base(1) + 16'h200, 32'h8001_2345, value, response, answered);
        end else begin
          axi_access(AXI_READ, 16'h0104, 0, value, response, answered);
        end
      end
      begin
        int seen = write_access ? aw_handshakes : ar_handshakes;
        while (seen == (write_access ? aw_handshakes : ar_handshakes)) begin
          @(posedge core_clk);
        end
        core_rst_n <= 1'b0;
        core_down = 1'b1;
        core_quiet = 1'b1;
      end
    join
    if (!answered || response != SLVERR) begin
      fail($sformatf("%s pending at core reset answered %0d (answered %0d), expected SLVERR",
                     write_access ? "write" : "read", response, answered));
    end else begin
      pass("access pending at core reset answered SLVERR");
    end

    // model of the reset: everything on the core side returns to its reset value
    clear_counters(EXACT);
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p][DISCARDS] = UNKNOWN;
      port_mode[p][FRAMES_OTHER] = UNKNOWN;
      if (current_frame[p] >= 0) begin
        frame_states[current_frame[p]].outcome = OUT_IGNORED;
      end
    end
    clear_grid_model();
    clear_flow_model();
    accepting_valid = 1'b0;
    late_expected.delete();
    forced_expected.delete();
    drain_inflight.delete();
    report_beat = 0;

    // accesses during the reset
    wait_cycles(20);
    axi_access(AXI_READ, 16'h0110, 0, value, response, answered);
    if (!answered || response != SLVERR) begin
      fail("core-side read during core reset not answered with SLVERR");
    end
    axi_access(AXI_WRITE, port_base(0), 32'd1, value, response, answered);
    if (!answered || response != SLVERR) begin
      fail("core-side write during core reset not answered with SLVERR");
    end
    check_reg(REG_CONTROL, 32'h21, "CONTROL during core reset");
    check_reg(REG_STATUS, 32'h1, "STATUS.CORE_IN_RESET during core reset", 32'h1);

    // release, with a drain request, a MAC frame and an AXI access in the
    // first cycle after it
    // Release well away from a symbol strobe, since the first tick after the
    // reset must be seen the same way by the design and the bench.
    while (next_tick_cycle() - cycle < 100 || cycle - last_tick_cycle < 20) begin
      @(posedge core_clk);
    end
    drain_request(0, 0, 0, 4);
    fork
      begin
        axi_access(AXI_READ, REG_CORE_STATUS, 0, value, response, answered, 1'b0, 1'b1);
        if (!answered || response != OKAY) begin
          fail($sformatf("CORE_STATUS read in the first cycle after core reset answered %0d (answered %0d)",
                         response, answered));
        end else if (value[0] !== 1'b0) begin
          fail("GRID_READY set right after core reset");
        end else begin
          pass("register access in the first cycle after core reset completed");
        end
      end
      begin
        while (core_rst_n !== 1'b1) begin
          @(posedge rx_clk[1]);
        end
        send(frame_for(1, 0, 0, accepting, 0, 4, 8));
      end
    join
    release_cycle = core_release_cycle;
    while (cycle < release_cycle + 2040) begin
      @(posedge core_clk);
      if (drain_req_ready === 1'b1) begin
        fail($sformatf("drain_req_ready high %0d cycles after core reset, during the grid clear",
                       cycle - release_cycle));
        break;
      end
    end
    wait_drains();
    pass("drain request held off until the grid clear ended");
    wait_grid_ready();
    for (int p = 0; p < port_total; p++) begin
      for (int e = 0; e < 2; e++) begin
        check_reg(port_base(p) + 16'h200 + 8 * e, 32'h0,
                  $sformatf("FLOW_ENTRY port %0d entry %0d after core reset", p, e));
      end
    end
    check_reg(port_base(0) + REG_PORT_CONTROL, 32'h0, "PORT_CONTROL after core reset");
    check_counters("after core reset");
    wait_ports_idle();
    program_default_flows();
    core_quiet = 1'b0;
    wait_tick();
  endtask

  task automatic pulse_core_reset(int width);
    core_rst_n <= 1'b0;
    core_down = 1'b1;
    repeat (width) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_released();
  endtask

  // Short core resets, before the first setup while the grid clear runs. A
  // pulse of one cycle must still empty the input FIFO, wherever it falls in
  // the MAC clock, so port 0 gets a frame before each pulse and must show no
  // discarded frame after it.
  task automatic short_core_resets();
    int discards = port_base(0) + 16'h010 + 4 * DISCARDS;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    int fall_cycle;
    int refused = 0;

    // port 0 out of reset on both sides
    wait_cycles(100);
    for (int phase = 0; phase < 7; phase++) begin
      send(frame_for(0, 0, 0, 0, 0, 1, 8));
      wait_ports_idle();
      wait_cycles(20);
      // the first count also holds the tail that ended the power-up
      check_reg(discards, (phase == 0) ? 2 : 1, "port 0 DISCARDS of a frame during the grid clear");
      @(posedge rx_clk[0]);
      repeat (phase + 1) @(posedge core_clk);
      pulse_core_reset(1);
      wait_cycles(40);
      check_reg(discards, 0,
                $sformatf("port 0 DISCARDS after a one-cycle core reset %0d cycles after rx_clk0", phase + 1));
    end
    pass("one-cycle core resets over the rx_clk0 period emptied the input FIFO");

    // A read issued as a core reset ends is held until the core is out of
    // reset. A second short reset then arrives 5 to 15 cycles after the first
    // has ended, which is after the core has left it. By 8 cycles after the
    // fall the core side is in reset and any answer it gave before has come
    // back, so a read still unanswered then must get SLVERR.
    for (int width = 1; width <= 2; width++) begin
      for (int delay = 5; delay <= 15; delay++) begin
        core_rst_n <= 1'b0;
        core_down = 1'b1;
        wait_cycles(10);
        fork
          axi_access(AXI_READ, REG_CORE_STATUS, 0, value, response, answered, 1'b0, 1'b1);
          begin
            while (core_down) begin
              @(posedge core_clk);
            end
            while (cycle < core_release_cycle + delay) begin
              @(posedge core_clk);
            end
            fall_cycle = cycle;
            pulse_core_reset(width);
          end
        join
        if (!answered) begin
          fail($sformatf("read held at a %0d-cycle core reset %0d cycles after release got no response",
                         width, delay));
        end else if (response == OKAY && axi_answer_cycle > fall_cycle + 8) begin
          fail($sformatf("read pending at a %0d-cycle core reset %0d cycles after release answered OKAY %0d cycles after the fall",
                         width, delay, axi_answer_cycle - fall_cycle));
        end else if (response == SLVERR) begin
          refused++;
        end else if (response != OKAY) begin
          fail($sformatf("read held at a core reset answered %0d", response));
        end
      end
    end

    // the sweep must have caught some reads pending
    if (refused == 0) begin
      fail("no read was still pending at any of the short core resets");
    end else begin
      pass($sformatf("%0d reads pending at short core resets answered SLVERR, the others within 8 cycles of the fall",
                     refused));
    end
  endtask

  task automatic run_reset_core();
    int a;
    frame_t f;
    symbol_cycles = 1500;
    power_on();
    short_core_resets();
    start_defaults(40000);
    a = accepting;
    wait_window(200);
    for (int p = 1; p < PORTS; p++) begin
      send(frame_for(p, 0, 0, a, 0, 85, 8));
    end
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);

    // R3 and R4: a long frame in flight and a read pending
    wait_window(200);
    a = accepting;
    send(frame_for(0, 0, 0, a, 0, 85, 16));
    send(frame_for(2, 0, 1, a, 0, 85, 8));
    wait_cycles(1000);
    core_reset_during(1'b0);

    // after the clear, nothing written reads zero, even where data was before
    a = accepting;
    wait_window(200);
    send(frame_for(3, 0, 0, a, 0, 20, 8));
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_request(a, 2, 0, 85);
    drain_request(a, 15, 0, 85);
    drain_all_written(a);
    pass("drain of a range never written after the clear read zero");

    // a second core reset with a write pending
    wait_window(200);
    a = accepting;
    send(frame_for(4, 0, 0, a, 0, 85, 12));
    wait_cycles(800);
    core_reset_during(1'b1);
    a = accepting;
    wait_window(200);
    for (int p = 0; p < PORTS; p++) begin
      send(frame_for(p, 1, 0, a, 10 * p, 10, 8 + p));
    end
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_all_written(a);
    finish_run();
  endtask

  task automatic run_reset_cfg();
    int a;
    logic [1:0] response;
    bit answered;
    logic [31:0] value;
    setup_defaults(50000);
    reg_write(REG_PRB_COUNT, 60);
    reg_write(REG_STREAM_ENABLE, 32'h7FFF);
    prb_count = 60;
    stream_enable = 16'h7FFF;
    wait_tick();
    a = accepting;
    wait_window(200);
    for (int p = 0; p < PORTS; p++) begin
      send(frame_for(p, 0, 0, a, 0, 30 + 5 * p, 8));
      send(frame_for(p, 1, 0, a, 20, 50, 9));
    end
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_all_written(a);

    // a write abandoned by the register reset, traffic running
    a = accepting;
    wait_window(200);
    for (int p = 0; p < PORTS; p++) begin
      send(frame_for(p, 0, 1, a, 0, 85, 8));
    end
    fork
      begin
        axi_access(AXI_WRITE, port_base(7) + 16'h200 + 8 * 20, 32'h0000_1234, value, response, answered,
                   1'b0, 1'b0, 40);
        if (answered) begin
          fail("write in progress at cfg_rst_n was answered");
        end else begin
          pass("write in progress at cfg_rst_n abandoned without a response");
        end
      end
      begin
        int seen = aw_handshakes;
        while (seen == aw_handshakes) begin
          @(posedge core_clk);
        end
        cfg_rst_n <= 1'b0;
        prb_count = 85;
        stream_enable = 16'hFFFF;
      end
    join
    wait_cycles(200);
    axi_access(AXI_WRITE, REG_PRB_COUNT, 32'd70, value, response, answered, 1'b1);
    if (!answered || response != OKAY) begin
      fail("write in the first cycle after cfg_rst_n did not complete with OKAY");
    end else begin
      pass("write in the first cycle after cfg_rst_n completed");
    end
    prb_count = 70;
    check_reg(REG_PRB_COUNT, 70, "PRB_COUNT after the write");
    check_reg(REG_STREAM_ENABLE, 32'hFFFF, "STREAM_ENABLE after cfg_rst_n");
    check_reg(REG_CONTROL, 32'h21, "CONTROL after cfg_rst_n");
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_all_written(a);

    // a read abandoned by the register reset, then a read in the first cycle after
    a = accepting;
    wait_window(200);
    for (int p = 0; p < PORTS; p++) begin
      send(frame_for(p, 1, 1, a, 5 * p, 40, 16));
    end
    fork
      begin
        axi_access(AXI_READ, port_base(3) + 16'h010, 0, value, response, answered, 1'b0, 1'b0, 40);
        if (answered) begin
          fail("read in progress at cfg_rst_n was answered");
        end
      end
      begin
        int seen = ar_handshakes;
        while (seen == ar_handshakes) begin
          @(posedge core_clk);
        end
        cfg_rst_n <= 1'b0;
        prb_count = 85;
      end
    join
    wait_cycles(100);
    axi_access(AXI_READ, REG_PRB_COUNT, 0, value, response, answered, 1'b1);
    if (!answered || response != OKAY || value != 85) begin
      fail($sformatf("read in the first cycle after cfg_rst_n: answered %0d response %0d value %0d",
                     answered, response, value));
    end else begin
      pass("read in the first cycle after cfg_rst_n completed");
    end
    check_reg(port_base(0) + 16'h200, {1'b1, 11'd0, 4'd0, 16'(pc(0, 0))}, "FLOW_ENTRY after cfg_rst_n");
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_all_written(a);
    finish_run();
  endtask

  task automatic run_reset_rx();
    int a;
    logic [31:0] value;
    symbol_cycles = 3000;
    setup_defaults(60000);
    write_flow(2, 2, pc(2, 2), 6, 1'b1);
    write_flow(1, 2, pc(1, 2), 6, 1'b1);
    wait_tick();
    a = accepting;
    wait_window(200);

    // port 5 held in reset while the other ports run
    @(posedge rx_clk[5]);
    rx_rst_n[5] <= 1'b0;
    port_quiet[5] = 1'b1;
    port_mode[5][DISCARDS] = UNKNOWN;
    port_mode[5][FRAMES_OTHER] = UNKNOWN;
    send(frame_for(5, 1, 0, a, 0, 10, 8));
    send(frame_for(2, 2, 0, a, 0, 43, 8));
    send(frame_for(1, 2, 0, a, 43, 42, 8));
    send(frame_for(4, 0, 0, a, 0, 60, 10));
    send(frame_for(6, 0, 0, a, 0, 60, 10));
    send(frame_for(7, 0, 0, a, 0, 60, 10));
    send(frame_for(6, 1, 0, a, 0, 10, 8));
    wait_cycles(100);
    check_reg(port_base(5) + REG_PORT_STATUS, 32'h1, "PORT_STATUS.RX_IN_RESET during rx reset", 32'h1);
    check_reg(port_base(4) + REG_PORT_STATUS, 32'h0, "PORT_STATUS of a port out of reset", 32'h1);
    while (beat_queue[5].size() > 0) begin
      @(posedge rx_clk[5]);
    end
    @(posedge rx_clk[5]);
    rx_rst_n[5] <= 1'b1;
    wait_cycles(150);
    send(tail_frame(5));
    wait_ports_idle();
    port_quiet[5] = 1'b0;
    check_reg(port_base(5) + REG_PORT_STATUS, 32'h0, "PORT_STATUS.RX_IN_RESET after rx reset", 32'h1);
    wait_cycles(100);

    // R3: MAC-side reset in the middle of a frame over committed PRBs, then a
    // frame in the first cycle after the reset, which the port takes for the
    // rest of the first one and discards
    send(frame_for(3, 0, 0, a, 0, 85, 8));
    while (beats_sent[3] < 150) begin
      @(posedge rx_clk[3]);
    end
    rx_rst_n[3] <= 1'b0;
    truncate_frame(3);
    port_quiet[3] = 1'b1;
    port_mode[3][FRAMES_OTHER] = UNKNOWN;
    port_mode[3][DISCARDS] = UNKNOWN;
    repeat (20) @(posedge rx_clk[3]);
    rx_rst_n[3] <= 1'b1;
    send(frame_for(3, 0, 0, a, 40, 4, 8));
    while (beat_queue[3].size() > 0 || send_queue.size() > 0) begin
      @(posedge rx_clk[3]);
    end
    wait_ports_idle();
    port_quiet[3] = 1'b0;

    wait_next(a);
    wait_closed(a);
    check_group(a, 6, 0, 1'b1, "R3 truncated frame invalidates its PRBs");
    check_group(a, 6, 21, 1'b0, "R3 PRBs past the truncation kept");
    drain_all_written(a);

    // both ports back in normal service
    a = accepting;
    wait_window(200);
    send(frame_for(3, 0, 0, a, 0, 30, 8));
    send(frame_for(5, 0, 0, a, 0, 30, 8));
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    check_group(a, 6, 3, 1'b0, "port 3 received after its reset");
    check_group(a, 10, 3, 1'b0, "port 5 received after its reset");
    drain_all_written(a);

    // rx resets inside a frame that is not eCPRI but holds the first 32 bytes
    // of a good frame of flow 0 at every fourth beat, so that a beat after the
    // release can look like a frame start
    embedded_frames();
    finish_run();
  endtask

  task automatic embedded_frames();
    int delays [12] = '{8, 9, 10, 11, 24, 25, 26, 27, 40, 47, 53, 60};
    int widths [12] = '{20, 20, 20, 20, 9, 9, 9, 9, 1, 3, 6, 14};
    int good_address = port_base(0) + 16'h010 + 4 * FRAMES_GOOD;
    int discard_address = port_base(0) + 16'h010 + 4 * DISCARDS;
    int seq_address = port_base(0) + 16'h204;
    logic [31:0] good_before;
    logic [31:0] discards_before;
    int a;

    port_quiet[0] = 1'b1;
    port_mode[0][FRAMES_OTHER] = UNKNOWN;
    foreach (delays[attempt]) begin
      byte_queue_t inner;
      byte_queue_t outer;
      int id;
      wait_window(200);
      a = accepting;
      reg_read(good_address, good_before);
      reg_read(discard_address, discards_before);
      inner = build_frame(frame_for(0, 0, flow_seq[0][0], a, 4 * attempt, 1, 8));
      for (int i = 0; i < 12; i++) begin
        outer.push_back(inner[i]);
      end
      outer.push_back(8'h88);
      outer.push_back(8'hB5);
      while (outer.size() < 32) begin
        outer.push_back(8'h00);
      end
      while (outer.size() < 1352) begin
        outer.push_back(inner[outer.size() % 32]);
      end
      id = frames.size();
      queue_beats(new_frame(0, 0, 0, a, mu, 0, 0, 8, 0), outer);
      while (current_frame[0] != id || beats_sent[0] < delays[attempt]) begin
        @(posedge rx_clk[0]);
      end
      rx_rst_n[0] <= 1'b0;
      repeat (widths[attempt]) @(posedge rx_clk[0]);
      rx_rst_n[0] <= 1'b1;
      wait_ports_idle();
      wait_cycles(100);

      // the rest of the frame counts once in DISCARDS
      count_port(0, DISCARDS);
      check_reg(good_address, good_before,
                $sformatf("FRAMES_GOOD after an rx reset %0d beats into a frame, %0d cycles long",
                          delays[attempt], widths[attempt]));
      check_reg(seq_address, flow_seq[0][0], "FLOW_SEQ of the embedded frames' flow");
      check_reg(discard_address, discards_before + 1, "DISCARDS of the rest of the frame");
    end
    port_quiet[0] = 1'b0;

    // the port takes the next frame
    wait_window(200);
    a = accepting;
    send(frame_for(0, 0, flow_seq[0][0], a, 0, 20, 8));
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    check_group(a, 0, 2, 1'b0, "port 0 received after the rx resets");
    drain_all_written(a);

    // a frame of one beat, then a frame while the port is disabled, which
    // must still be discarded whole
    begin
      byte_queue_t runt;
      frame_t f = new_frame(0, 0, 0, 0, mu, 0, 0, 8, 0);
      f.header_fault = HEADER_ETHERTYPE;
      for (int i = 0; i < 8; i++) begin
        runt.push_back(8'h02 + 8'(i));
      end
      wait_window(200);
      queue_beats(f, runt);
      wait_ports_idle();
      wait_cycles(100);
      write_port_enable(0, 1'b0);
      send(frame_for(0, 0, flow_seq[0][0], accepting, 40, 4, 8));
      wait_ports_idle();
      wait_cycles(100);
      write_port_enable(0, 1'b1);
    end
  endtask

  task automatic run_registers();
    int a;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    int step;
    int unmapped [] = '{16'h0018, 16'h00FC, 16'h0120, 16'h0800, 16'h3000, 16'hFFFC};

    // numerology 3 and a window delay of 5, set before the first symbol
    symbol_cycles = 3000;
    power_on();
    check_reg(REG_ID, 32'h46485258, "ID");
    check_reg(REG_VERSION, 32'h00010000, "VERSION");
    check_reg(REG_CONTROL, 32'h21, "CONTROL reset value");
    check_reg(REG_PRB_COUNT, 85, "PRB_COUNT reset value");
    check_reg(REG_STREAM_ENABLE, 32'hFFFF, "STREAM_ENABLE reset value");
    check_reg(REG_STATUS, 32'h0, "STATUS", 32'h1);
    reg_write(REG_CONTROL, 32'h53);
    mu = 3;
    window_delay = 5;
    check_reg(REG_CONTROL, 32'h53, "CONTROL");
    reg_write(REG_ID, 32'h0);
    check_reg(REG_ID, 32'h46485258, "ID after a write");
    reg_write(REG_PRB_COUNT, 120);
    check_reg(REG_PRB_COUNT, 120, "PRB_COUNT above 85");
    prb_count = 120;

    // unmapped addresses read zero
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      check_reg(unmapped[i], 32'h0, $sformatf("unmapped %04h", unmapped[i]));
    end

    // every partition: control, status, counters and the whole flow table
    for (int p = 0; p < port_total; p++) begin
      check_reg(port_base(p) + REG_PORT_CONTROL, 0, "PORT_CONTROL reset value");
      check_reg(port_base(p) + REG_PORT_STATUS, 0, "PORT_STATUS", 32'h1);
      write_port_enable(p, 1'b1);
      check_reg(port_base(p) + REG_PORT_CONTROL, 1, "PORT_CONTROL");
      // zero but for the tail that ended the power-up, in DISCARDS
      for (int c = 0; c < port_counter_total; c++) begin
        check_reg(port_base(p) + 16'h010 + 4 * c, port_expected[p][c], port_counter_name[c]);
      end
      // the whole table on the outer partitions, every third entry on the others
      step = (p == 0 || p == port_total - 1) ? 1 : 3;
      for (int e = 0; e < entry_total; e += step) begin
        logic [31:0] entry_value = {1'b0, 11'd0, 4'(e + p), 16'(16'h5A00 + 16 * p + e)};
        reg_write(port_base(p) + 16'h200 + 8 * e, entry_value);
        reg_write(port_base(p) + 16'h204 + 8 * e, 32'((e * 37 + p) & 255));
        flow_seq[p][e] = (e * 37 + p) & 255;
      end
      for (int e = 0; e < entry_total; e += step) begin
        check_reg(port_base(p) + 16'h200 + 8 * e, {1'b0, 11'd0, 4'(e + p), 16'(16'h5A00 + 16 * p + e)},
                  $sformatf("FLOW_ENTRY port %0d entry %0d", p, e));
        check_reg(port_base(p) + 16'h204 + 8 * e, 32'((e * 37 + p) & 255),
                  $sformatf("FLOW_SEQ port %0d entry %0d", p, e));
      end
      for (int e = FLOW_ENTRIES; e < 2 * entry_total; e += 15) begin
        reg_write(port_base(p) + 16'h200 + 8 * e, 32'h8000_1234);
        check_reg(port_base(p) + 16'h200 + 8 * e, 0, "FLOW_ENTRY above FLOW_ENTRIES");
      end
      for (int offset = 16'h034; offset < 16'h200; offset += 16'h64) begin
        check_reg(port_base(p) + offset, 0, "unmapped partition offset");
      end
    end
    pass("every partition's registers read back");

    // write and read in the same cycle: the write is served first
    axi_access(AXI_WRITE_READ, REG_STREAM_ENABLE, 32'h0000_BEEF, value, response, answered);
    if (!answered || response != OKAY || axi_read_response != OKAY || axi_read_wait <= axi_write_wait
        || value != 32'h0000_BEEF) begin
      fail($sformatf("write and read together: write answered after %0d, read after %0d with %08h",
                     axi_write_wait, axi_read_wait, value));
    end else begin
      pass("write served before a read issued in the same cycle, wstrb ignored");
    end
    stream_enable = 16'hBEEF;

    // traffic under the new numerology
    for (int p = 0; p < port_total; p++) begin
      write_flow(p, 0, pc(p, 0), 2 * p, 1'b1);
      write_flow(p, 1, pc(p, 1), 2 * p + 1, 1'b1);
    end
    wait_grid_ready();
    core_quiet = 1'b0;
    start_symbols(symbol_modulus(3) / 2 + 13);
    wait_tick();
    a = accepting;
    wait_window(200);
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 2; e++) begin
        send(frame_for(p, e, flow_seq[p][e], a, 20 * e, 40, 8));
      end
    end
    send(frame_for(0, 0, 0, symbol_wrap(a + 1, mu), 0, 8, 8));
    wait_ports_idle();
    wait_next(a);
    wait_closed(a);
    drain_request(a, 0, 0, 85);
    drain_request(a, 6, 0, 85);
    wait_drains();
    pass("traffic and reports with numerology 3 and window delay 5");
    finish_run();
  endtask

  int next_seq [PORTS][FLOW_ENTRIES];

  // Traffic of one symbol on every port: a plain and a VLAN frame of several
  // sections, two frames cut short, a section past PRB 84, and late packets
  // through the upper flow entries. The late packets carry single-PRB
  // sections, so that each late-data beat shows the exact PRB range.
  task automatic send_port_mix(int symbol, int half, int skip_port = -1);
    frame_t f;
    for (int p = 0; p < port_total; p++) begin
      if (p == skip_port) begin
        continue;
      end
      f = frame_for(p, 0, next_seq[p][0]++, symbol, 0, 3, 9);
      add_section(f, 3, 2, 13);
      add_section(f, 6, 1, 11);
      add_section(f, 8 + 4 * half, 3, 15);
      send(f);
      f = frame_for(p, 1, next_seq[p][1]++, symbol, 10 * half, 2, 16);
      add_section(f, 20, 3, 14);
      add_section(f, 30 + half, 1, 10);
      f.vlan = 1'b1;
      send(f);

      // malformed frames, then a section past PRB 84
      // The cut VLAN frame ends with a beat of 3 or 1 bytes, fewer than the
      // mantissa group that straddles its last two beats needs.
      f = frame_for(p, 0, next_seq[p][0], symbol, 40, 10, 8);
      f.cut_bytes = 30 - 27 * half;
      send(f);
      f = frame_for(p, 1, next_seq[p][1], symbol, 50, 6, 12);
      f.cut_bytes = 15 - 6 * half;
      f.vlan = 1'b1;
      send(f);
      f = frame_for(p, 0, next_seq[p][0], symbol, 60, 4, 10);
      add_section(f, 70, 4, 8);
      f.fault_section = 1;
      f.section_fault = SECTION_RANGE;
      send(f);

      for (int j = 11 * half; j < 11 * half + 11; j++) begin
        int entry = 2 + j % (FLOW_ENTRIES - 2);
        f = frame_for(p, entry, next_seq[p][entry]++, symbol_wrap(symbol - 1, mu), j, 1, 8);
        for (int s = 1; s < MAX_SECTIONS; s++) begin
          if (j + 22 * s < PRBS) begin
            add_section(f, j + 22 * s, 1, 8);
          end
        end
        send(f);
      end
    end
  endtask

  // A packet of port 5 entry 6 races a write that gives the entry another
  // eAxC ID and stream. Either the lookup sees the new entry and misses, or it
  // keeps the old stream and the sequence update is dropped. The new stream
  // must never get the data.
  localparam int RACE_PORT = 5;
  localparam int RACE_ENTRY = 6;
  localparam int RACE_TRIALS = 16;

  // Cycles from the first beat of the packet to the write request. The writes
  // of the first trials take effect before the lookup, the last ones after it,
  // so that one trial falls on the cycle of the compare.
  localparam int RACE_OFFSET = 25;
  localparam int RACE_SPREAD = 8;

  task automatic race_flow_writes(int symbol);
    frame_t f;
    int slot = symbol % 2;
    int old_stream = 2 * RACE_PORT + RACE_ENTRY % 2;
    int expected = next_seq[RACE_PORT][RACE_ENTRY];

    // the bench leaves these packets out of its model, race_outcomes counts them
    port_quiet[RACE_PORT] = 1'b1;
    for (int t = 0; t < RACE_TRIALS; t++) begin
      int id;
      f = frame_for(RACE_PORT, RACE_ENTRY, expected, symbol, 4 * t, 4, 8);
      send(f);
      while (send_queue.size() > 0) begin
        @(posedge core_clk);
      end
      id = frames.size() - 1;
      dont_care[slot][old_stream][t] = 1'b1;
      for (int p = 4 * t; p < 4 * t + 4; p++) begin
        grid_known[slot][old_stream][p] = GRID_UNKNOWN;
      end
      while (frame_states[id].start_cycle < 0) begin
        @(posedge core_clk);
      end
      wait_cycles(RACE_OFFSET + t % RACE_SPREAD);
      write_flow(RACE_PORT, RACE_ENTRY, 16'h7E00 + t, old_stream + 1, 1'b1);
      write_flow(RACE_PORT, RACE_ENTRY, pc(RACE_PORT, RACE_ENTRY), old_stream, 1'b1);
    end
    while (beat_queue[RACE_PORT].size() > 0 || !port_idle[RACE_PORT]) begin
      @(posedge core_clk);
    end
    port_quiet[RACE_PORT] = 1'b0;
    check_reg(port_base(RACE_PORT) + 16'h204 + 8 * RACE_ENTRY, 32'(expected),
              "FLOW_SEQ after packets that raced an entry write");
  endtask

  task automatic race_outcomes(int symbol);
    int old_stream = 2 * RACE_PORT + RACE_ENTRY % 2;
    for (int t = 0; t < RACE_TRIALS; t++) begin
      bit lost = observed_groups[symbol % 256][old_stream][t];
      if (lost) begin
        $display("[%0d] race trial %0d: flow miss", cycle, t);
        count_port(RACE_PORT, FLOW_MISSES);
      end else begin
        $display("[%0d] race trial %0d: old stream", cycle, t);
        count_port(RACE_PORT, FRAMES_GOOD);
      end
    end
  endtask

  task automatic run_ports();
    int a;
    int b;
    symbol_cycles = 3000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < FLOW_ENTRIES; e++) begin
        next_seq[p][e] = 0;
      end
    end

    // the whole flow table, written from the top entry down
    for (int e = entry_total - 1; e >= 0; e--) begin
      for (int p = 0; p < port_total; p++) begin
        write_flow(p, e, pc(p, e), 2 * p + e % 2, 1'b1);
      end
    end
    wait_grid_ready();
    core_quiet = 1'b0;

    // frames on a disabled port are discarded whole
    for (int p = 0; p < PORTS; p++) begin
      send(frame_for(p, 0, 0, 0, 50, 12, 8));
    end
    wait_ports_idle();
    for (int p = 0; p < port_total; p++) begin
      write_port_enable(p, 1'b1);
    end

    // a and b straddle a slot boundary, so that slotId differs between them
    start_symbols(7015);
    wait_tick();
    a = accepting;
    wait_window(200);
    send_port_mix(a, 0);
    wait_ports_idle();

    wait_next(a);
    b = accepting;
    wait_closed(a);
    wait_window(200);
    send_port_mix(b, 1, RACE_PORT);
    fork
      drain_all_written(a);
      race_flow_writes(b);
    join
    wait_ports_idle();
    wait_next(b);
    wait_closed(b);
    race_outcomes(b);
    drain_all_written(b);
    if ((a / 14) % 2 == (b / 14) % 2) begin
      fail($sformatf("bench timing: symbols %0d and %0d share a slotId", a, b));
    end
    finish_run();
  endtask

  task automatic run_workload();
    int seq [PORTS][2];
    int symbols = 3;
    int first_drain = -1;
    longint res_total = 0;
    longint cycles_total = 0;
    int previous = -1;
    symbol_cycles = 4000;
    setup_defaults(70000);
    for (int p = 0; p < PORTS; p++) begin
      seq[p][0] = 0;
      seq[p][1] = 0;
    end
    for (int n = 0; n <= symbols; n++) begin
      int a = accepting;
      int drains = 0;
      wait_window(200);
      if (n < symbols) begin
        for (int part = 0; part < 3; part++) begin
          for (int e = 0; e < 2; e++) begin
            for (int p = 0; p < PORTS; p++) begin
              int first = 29 * part;
              int count = (part == 2) ? PRBS - 58 : 29;
              send(frame_for(p, e, seq[p][e]++, a, first, count, 8));
            end
          end
        end
      end

      // back-to-back drains of the symbol that closed last
      if (previous >= 0) begin
        wait_closed(previous);
        drains = (last_tick_cycle + symbol_cycles - cycle - 150) / (6 * PRBS);
        if (drains > STREAMS) begin
          drains = STREAMS;
        end
        drain_first_beat = -1;
        drain_res = 0;
        for (int i = 0; i < drains; i++) begin
          drain_request(previous, (i + 5 * n) % STREAMS, 0, PRBS);
        end
        wait_drains();
        if (drain_first_beat >= 0) begin
          res_total += drain_res;
          cycles_total += drain_last_beat - drain_first_beat + 1;
        end
      end
      previous = a;
      if (n < symbols) begin
        wait_next(a);
      end
    end
    $display("FIGURE drain_res_per_cycle %0.3f", cycles_total > 0 ? real'(res_total) / real'(cycles_total) : 0.0);
    $display("FIGURE ingest_lost_res %0d", lost_res);
    if (cycles_total == 0 || res_total < 2 * cycles_total) begin
      fail($sformatf("drain returned %0d REs in %0d cycles, below two per cycle", res_total, cycles_total));
    end
    finish_run();
  endtask

  // One process per run, so that each compiles on its own
  initial begin
    #1;
    if (test_name == "workload") begin
      watchdog_cycles = 30000;
    end
    if (!(test_name inside {"basic", "widths", "sequence", "review", "sections", "reset_core",
                            "reset_cfg", "reset_rx", "registers", "workload", "ports"})) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
  end

  initial begin
    #1;
    if (test_name == "basic") begin
      run_basic();
    end
  end

  initial begin
    #1;
    if (test_name == "widths") begin
      run_widths();
    end
  end

  initial begin
    #1;
    if (test_name == "sequence") begin
      run_sequence();
    end
  end

  initial begin
    #1;
    if (test_name == "review") begin
      run_review();
    end
  end

  initial begin
    #1;
    if (test_name == "sections") begin
      run_sections();
    end
  end

  initial begin
    #1;
    if (test_name == "reset_core") begin
      run_reset_core();
    end
  end

  initial begin
    #1;
    if (test_name == "reset_cfg") begin
      run_reset_cfg();
    end
  end

  initial begin
    #1;
    if (test_name == "reset_rx") begin
      run_reset_rx();
    end
  end

  initial begin
    #1;
    if (test_name == "registers") begin
      run_registers();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      run_workload();
    end
  end

  initial begin
    #1;
    if (test_name == "ports") begin
      run_ports();
    end
  end

endmodule
