// Register slave: AXI4-Lite on the register clock, the configuration registers
// and a bridge to the core-side registers and the partition register buses.
// The bridge request and its answer cross between the two clocks as timed 2:1
// paths, marked by a toggle each way so that either phase of the divider works.
// Core-side accesses issued or pending while the core is in reset get SLVERR.
module fhrx_regs
  import fhrx_pkg::*;
(
  // register clock
  input  logic                             cfg_clk,
  input  logic                             cfg_rst_n,
  input  logic                             core_port_rst_n,

  // AXI4-Lite slave
  input  logic                             s_axil_awvalid,
  output logic                             s_axil_awready,
  input  logic [15:2]                      s_axil_awaddr,
  input  logic                             s_axil_wvalid,
  output logic                             s_axil_wready,
  input  logic [31:0]                      s_axil_wdata,
  output logic                             s_axil_bvalid,
  input  logic                             s_axil_bready,
  output logic [1:0]                       s_axil_bresp,
  input  logic                             s_axil_arvalid,
  output logic                             s_axil_arready,
  input  logic [15:2]                      s_axil_araddr,
  output logic                             s_axil_rvalid,
  input  logic                             s_axil_rready,
  output logic [31:0]                      s_axil_rdata,
  output logic [1:0]                       s_axil_rresp,

  // configuration, static toward the core
  output logic [1:0]                       cfg_mu,
  output logic [2:0]                       cfg_window_delay,
  output logic [6:0]                       cfg_prb_count,
  output logic [NUM_STREAMS-1:0]           cfg_stream_enable,

  // core clock
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  // core-side status and counter increments
  input  logic                             grid_ready,
  input  logic                             count_late_write,
  input  logic [1:0]                       count_late_events,
  input  logic                             count_drain_error,
  input  logic [1:0]                       count_ecc_corrected,
  input  logic [1:0]                       count_ecc_uncorrectable,
  input  logic [1:0]                       count_reports_dropped,
  input  logic                             count_symbol_forced,

  // partition register buses
  output logic [NUM_PORTS-1:0]             part_req,
  output logic                             part_write,
  output logic [CFG_ADDR_W-1:0]            part_addr,
  output logic [31:0]                      part_wdata,
  input  logic [NUM_PORTS-1:0]             part_ack,
  input  logic [NUM_PORTS-1:0][31:0]       part_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h4648_5258;
  localparam logic [31:0] DESIGN_VERSION = 32'h0001_0000;
  localparam logic [6:0] MAX_PRB_COUNT = 7'(MAX_PRBS);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // configuration word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_VERSION = 6'h01;
  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_PRB_COUNT = 6'h03;
  localparam logic [5:0] WORD_STREAM_ENABLE = 6'h04;
  localparam logic [5:0] WORD_STATUS = 6'h05;

  // core-side counters, at 0x0104 + 4k
  localparam int NUM_COUNTERS = 7;

  // ---------------------------------------------------------------------------
  // Register clock side

  // core reset as seen from the register clock
  logic core_port_sync_n;
  logic core_port_reset;
  logic core_logic_reset;

  fhrx_reset_sync u_core_reset_sync (
    .clk (cfg_clk),
    .rst_n (core_port_rst_n),
    .rst_sync_n (core_port_sync_n)
  );

  assign core_port_reset = ~core_port_sync_n;

  // The core's own synchronized reset is a core_clk flop, so it is read here
  // directly as a timed 2:1 path. It leads the reset of the bridge's core half
  // by one cycle, so a stale answer is never taken for a real one.
  assign core_logic_reset = ~core_rst_n;

  // address and data capture
  logic        run_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        ar_full_q;
  logic [15:2] aw_addr_q;
  logic [31:0] w_data_q;
  logic [15:2] ar_addr_q;
  logic        write_done;
  logic        read_done;

  assign s_axil_awready = run_q & ~aw_full_q;
  assign s_axil_wready = run_q & ~w_full_q;
  assign s_axil_arready = run_q & ~ar_full_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      run_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
    end else begin
      run_q <= 1'b1;
      if (s_axil_awvalid && s_axil_awready) begin
        aw_full_q <= 1'b1;
      end else if (write_done) begin
        aw_full_q <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_full_q <= 1'b1;
      end else if (write_done) begin
        w_full_q <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_full_q <= 1'b1;
      end else if (read_done) begin
        ar_full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr_q <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data_q <= s_axil_wdata;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_addr_q <= s_axil_araddr;
    end
  end

  // transfer selection, write first
  logic        start_write;
  logic        start_read;
  logic [15:2] start_addr;
  logic        start_local;

  assign start_write = aw_full_q & w_full_q;
  assign start_read = ar_full_q & ~start_write;
  assign start_addr = start_write ? aw_addr_q : ar_addr_q;
  assign start_local = (start_addr[15:8] == 8'h00);

  // configuration registers
  logic [1:0]             mu_q;
  logic [2:0]             delay_q;
  logic [6:0]             prb_count_q;
  logic [NUM_STREAMS-1:0] stream_enable_q;
  logic [31:0]            local_rdata;
  logic                   state_idle;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      mu_q <= 2'd1;
      delay_q <= 3'd2;
      prb_count_q <= MAX_PRB_COUNT;
      stream_enable_q <= '1;
    end else if (state_idle && start_write && start_local) begin
      case (start_addr[7:2])
        WORD_CONTROL: begin
          mu_q <= w_data_q[1:0];
          delay_q <= w_data_q[6:4];
        end
        WORD_PRB_COUNT: begin
          prb_count_q <= w_data_q[6:0];
        end
        WORD_STREAM_ENABLE: begin
          stream_enable_q <= w_data_q[NUM_STREAMS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (start_addr[7:2])
      WORD_ID: local_rdata = DESIGN_ID;
      WORD_VERSION: local_rdata = DESIGN_VERSION;
      WORD_CONTROL: local_rdata = {25'd0, delay_q, 2'b00, mu_q};
      WORD_PRB_COUNT: local_rdata = {25'd0, prb_count_q};
      WORD_STREAM_ENABLE: local_rdata = {16'd0, stream_enable_q};
      WORD_STATUS: local_rdata = {31'd0, core_port_reset | core_logic_reset};
      default: local_rdata = '0;
    endcase
  end

  assign cfg_mu = mu_q;
  assign cfg_window_delay = delay_q;
  assign cfg_prb_count = (prb_count_q > MAX_PRB_COUNT) ? MAX_PRB_COUNT : prb_count_q;
  assign cfg_stream_enable = stream_enable_q;

  // transfer sequence
  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_WAIT,
    XFER_BUSY,
    XFER_RESP
  } xfer_state_t;

  xfer_state_t state_q;
  logic        op_write_q;
  logic [1:0]  waited_q;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [15:2] request_addr_q;
  logic        answer_toggle_q;
  logic [31:0] answer_data_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;

  assign state_idle = (state_q == XFER_IDLE);
  assign write_done = bvalid_q & s_axil_bready;
  assign read_done = rvalid_q & s_axil_rready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q <= XFER_IDLE;
      op_write_q <= 1'b0;
      waited_q <= 2'd0;
      request_toggle_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_q <= RESP_OKAY;
    end else begin
      case (state_q)
        XFER_IDLE: begin
          if (start_write || start_read) begin
            op_write_q <= start_write;
            resp_q <= RESP_OKAY;
            if (start_local) begin
              state_q <= XFER_RESP;
              bvalid_q <= start_write;
              rvalid_q <= start_read;
            end else if (!core_port_reset && !core_logic_reset) begin
              state_q <= XFER_BUSY;
              request_toggle_q <= ~request_toggle_q;
            end else begin
              state_q <= XFER_WAIT;
              waited_q <= 2'd0;
            end
          end
        end

        // The synchronized port reset shows a release four cycles late, so we
        // wait that long before reading it. An access made just after the reset
        // ended is then held until the core is out of reset, not refused.
        XFER_WAIT: begin
          if (waited_q != 2'd3) begin
            waited_q <= waited_q + 2'd1;
          end else if (core_port_reset) begin
            state_q <= XFER_RESP;
            resp_q <= RESP_SLVERR;
            bvalid_q <= op_write_q;
            rvalid_q <= ~op_write_q;
          end else if (!core_logic_reset) begin
            state_q <= XFER_BUSY;
            request_toggle_q <= ~request_toggle_q;
          end
        end

        XFER_BUSY: begin
          if (core_logic_reset) begin
            state_q <= XFER_RESP;
            resp_q <= RESP_SLVERR;
            bvalid_q <= op_write_q;
            rvalid_q <= ~op_write_q;
          end else if (answer_toggle_q == request_toggle_q) begin
            state_q <= XFER_RESP;
            bvalid_q <= op_write_q;
            rvalid_q <= ~op_write_q;
          end
        end

        XFER_RESP: begin
          if (write_done || read_done) begin
            state_q <= XFER_IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end

        default: begin
          state_q <= XFER_IDLE;
        end
      endcase
    end
  end

  // request fields, held while the request is out
  always_ff @(posedge cfg_clk) begin
    if (state_idle && (start_write || start_read)) begin
      request_write_q <= start_write;
      request_addr_q <= start_addr;
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (state_idle && start_read && start_local) begin
      rdata_q <= local_rdata;
    end else if (state_q == XFER_WAIT || state_q == XFER_BUSY) begin
      rdata_q <= (state_q == XFER_BUSY && !core_logic_reset) ? answer_data_q : '0;
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = resp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = resp_q;
  assign s_axil_rdata = rdata_q;

  // ---------------------------------------------------------------------------
  // Core clock side

  // counter increments, registered at the inputs
  logic [NUM_COUNTERS-1:0][1:0]  increment_q;
  logic [NUM_COUNTERS-1:0][31:0] counter_q;
  logic                          grid_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment_q <= '0;
      counter_q <= '0;
      grid_ready_q <= 1'b0;
    end else begin
      increment_q[0] <= {1'b0, count_late_write};
      increment_q[1] <= count_late_events;
      increment_q[2] <= {1'b0, count_drain_error};
      increment_q[3] <= count_ecc_corrected;
      increment_q[4] <= count_ecc_uncorrectable;
      increment_q[5] <= count_reports_dropped;
      increment_q[6] <= {1'b0, count_symbol_forced};
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        counter_q[index] <= counter_q[index] + 32'(increment_q[index]);
      end
      grid_ready_q <= grid_ready;
    end
  end

  // request decode
  logic        request_new;
  logic        request_top;
  logic        request_part;
  logic [2:0]  request_port;
  logic [2:0]  request_word;
  logic [31:0] top_rdata;

  assign request_top = (request_addr_q[15:5] == 11'h008);
  assign request_part = (request_addr_q[15:14] == 2'b00) && (request_addr_q[13] != request_addr_q[12]);
  assign request_port = {request_addr_q[13], request_addr_q[11:10]};
  assign request_word = request_addr_q[4:2];

  always_comb begin
    top_rdata = '0;
    if (request_top && !request_write_q) begin
      if (request_word == 3'd0) begin
        top_rdata = {31'd0, grid_ready_q};
      end else begin
        top_rdata = counter_q[request_word - 3'd1];
      end
    end
  end

  // partition answers
  // One register per partition, which is placed in the spine level with it, so
  // that the run to the bridge starts at a flop. The bridge waits for the
  // answer however long it takes, so it needs no change for the extra cycle.
  logic [NUM_PORTS-1:0]       part_ack_q;
  logic [NUM_PORTS-1:0][31:0] part_rdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      part_ack_q <= '0;
    end else begin
      part_ack_q <= part_ack;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_answer
    logic answer_clk;

    fhrx_clock_gate u_answer_gate (
      .clk (core_clk),
      .enable (part_ack[port]),
      .test_en (scan_en),
      .gclk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      part_rdata_q[port] <= part_rdata[port];
    end
  end

  // bridge, core half
  // While either side is in reset the core half follows the request toggle,
  // so that no request is seen and no answer is given when both run again.
  logic       seen_toggle_q;
  logic       part_busy_q;
  logic [2:0] part_select_q;

  assign request_new = (request_toggle_q != seen_toggle_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      seen_toggle_q <= request_toggle_q;
      answer_toggle_q <= request_toggle_q;
      part_busy_q <= 1'b0;
      part_req <= '0;
    end else begin
      part_req <= '0;
      if (!part_busy_q) begin
        if (request_new) begin
          seen_toggle_q <= request_toggle_q;
          if (request_part) begin
            part_busy_q <= 1'b1;
            part_req[request_port] <= 1'b1;
          end else begin
            answer_toggle_q <= request_toggle_q;
          end
        end
      end else if (part_ack_q[part_select_q]) begin
        part_busy_q <= 1'b0;
        answer_toggle_q <= seen_toggle_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!part_busy_q && request_new) begin
      part_select_q <= request_port;
      part_write <= request_write_q;
      part_addr <= request_addr_q[9:2];
      part_wdata <= w_data_q;
      answer_data_q <= top_rdata;
    end else if (part_busy_q && part_ack_q[part_select_q]) begin
      answer_data_q <= request_write_q ? '0 : part_rdata_q[part_select_q];
    end
  end

endmodule
