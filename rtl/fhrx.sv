// Firecrest-FHRX: eCPRI fronthaul uplink receiver
module fhrx
  import fhrx_pkg::*;
(
  // core clock, reset and test
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // MAC receive streams, one per port
  input  logic                       rx_clk0,
  input  logic                       rx_rst_n0,
  input  logic [63:0]                mac0_tdata,
  input  logic [7:0]                 mac0_tkeep,
  input  logic                       mac0_tlast,
  input  logic                       mac0_tuser,
  input  logic                       mac0_tvalid,
  input  logic                       rx_clk1,
  input  logic                       rx_rst_n1,
  input  logic [63:0]                mac1_tdata,
  input  logic [7:0]                 mac1_tkeep,
  input  logic                       mac1_tlast,
  input  logic                       mac1_tuser,
  input  logic                       mac1_tvalid,
  input  logic                       rx_clk2,
  input  logic                       rx_rst_n2,
  input  logic [63:0]                mac2_tdata,
  input  logic [7:0]                 mac2_tkeep,
  input  logic                       mac2_tlast,
  input  logic                       mac2_tuser,
  input  logic                       mac2_tvalid,
  input  logic                       rx_clk3,
  input  logic                       rx_rst_n3,
  input  logic [63:0]                mac3_tdata,
  input  logic [7:0]                 mac3_tkeep,
  input  logic                       mac3_tlast,
  input  logic                       mac3_tuser,
  input  logic                       mac3_tvalid,
  input  logic                       rx_clk4,
  input  logic                       rx_rst_n4,
  input  logic [63:0]                mac4_tdata,
  input  logic [7:0]                 mac4_tkeep,
  input  logic                       mac4_tlast,
  input  logic                       mac4_tuser,
  input  logic                       mac4_tvalid,
  input  logic                       rx_clk5,
  input  logic                       rx_rst_n5,
  input  logic [63:0]                mac5_tdata,
  input  logic [7:0]                 mac5_tkeep,
  input  logic                       mac5_tlast,
  input  logic                       mac5_tuser,
  input  logic                       mac5_tvalid,
  input  logic                       rx_clk6,
  input  logic                       rx_rst_n6,
  input  logic [63:0]                mac6_tdata,
  input  logic [7:0]                 mac6_tkeep,
  input  logic                       mac6_tlast,
  input  logic                       mac6_tuser,
  input  logic                       mac6_tvalid,
  input  logic                       rx_clk7,
  input  logic                       rx_rst_n7,
  input  logic [63:0]                mac7_tdata,
  input  logic [7:0]                 mac7_tkeep,
  input  logic                       mac7_tlast,
  input  logic                       mac7_tuser,
  input  logic                       mac7_tvalid,

  // symbol timing bus
  input  logic                       sym_valid,
  input  logic [7:0]                 sym_frame,
  input  logic [3:0]                 sym_subframe,
  input  logic [5:0]                 sym_slot,
  input  logic [3:0]                 sym_symbol,

  // drain requests and data, toward the L1 engines
  input  logic                       drain_req_valid,
  output logic                       drain_req_ready,
  input  logic [TAG_W-1:0]           drain_req_tag,
  input  logic [3:0]                 drain_req_stream,
  input  logic [6:0]                 drain_req_prb,
  input  logic [6:0]                 drain_req_count,
  output logic                       drain_valid,
  output logic [63:0]                drain_data,
  output logic                       drain_last,
  output logic                       drain_err,
  output logic                       drain_ecc_err,

  // completion and late-data reports
  output logic                       rpt_valid,
  output logic [1:0]                 rpt_kind,
  output logic [TAG_W-1:0]           rpt_tag,
  output logic [3:0]                 rpt_stream,
  output logic [NUM_GROUPS-1:0]      rpt_groups,
  output logic                       rpt_last,

  // AXI4-Lite register slave on cfg_clk_out
  output logic                       cfg_clk_out,
  input  logic                       cfg_rst_n,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [15:0]                s_axil_awaddr,
  input  logic [2:0]                 s_axil_awprot,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  output logic [1:0]                 s_axil_bresp,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  input  logic [15:0]                s_axil_araddr,
  input  logic [2:0]                 s_axil_arprot,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp
);

  // clocks and resets
  logic                 core_root_clk;
  logic                 cfg_root_clk;
  logic [NUM_PORTS-1:0] rx_root_clk;
  logic                 core_root_rst_n;
  logic                 cfg_root_rst_n;

  fhrx_clocks u_clocks (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .rx_clk ({rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
    .scan_clk (scan_clk),
    .scan_mode (scan_mode),
    .core_root_clk (core_root_clk),
    .cfg_root_clk (cfg_root_clk),
    .rx_root_clk (rx_root_clk),
    .cfg_clk_out (cfg_clk_out),
    .core_root_rst_n (core_root_rst_n),
    .cfg_root_rst_n (cfg_root_rst_n)
  );

  // registers
  logic [1:0]                    cfg_mu;
  logic [2:0]                    cfg_window_delay;
  logic [6:0]                    cfg_prb_count;
  logic [NUM_STREAMS-1:0]        cfg_stream_enable;
  logic                          grid_ready;
  logic                          late_write;
  logic [1:0]                    count_late_events;
  logic                          count_drain_error;
  logic [1:0]                    count_ecc_corrected;
  logic [1:0]                    count_ecc_uncorrectable;
  logic [1:0]                    count_reports_dropped;
  logic                          count_symbol_forced;
  logic [NUM_PORTS-1:0]          part_req;
  logic                          part_write;
  logic [CFG_ADDR_W-1:0]         part_addr;
  logic [31:0]                   part_wdata;
  logic [NUM_PORTS-1:0]          part_ack;
  logic [NUM_PORTS-1:0][31:0]    part_rdata;

  fhrx_regs u_regs (
    .cfg_clk (cfg_root_clk),
    .cfg_rst_n (cfg_root_rst_n),
    .core_port_rst_n (core_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr[15:2]),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata (s_axil_wdata),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr (s_axil_araddr[15:2]),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata (s_axil_rdata),
    .s_axil_rresp (s_axil_rresp),
    .cfg_mu (cfg_mu),
    .cfg_window_delay (cfg_window_delay),
    .cfg_prb_count (cfg_prb_count),
    .cfg_stream_enable (cfg_stream_enable),
    .core_clk (core_root_clk),
    .core_rst_n (core_root_rst_n),
    .scan_en (scan_en),
    .grid_ready (grid_ready),
    .count_late_write (late_write),
    .count_late_events (count_late_events),
    .count_drain_error (count_drain_error),
    .count_ecc_corrected (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .count_reports_dropped (count_reports_dropped),
    .count_symbol_forced (count_symbol_forced),
    .part_req (part_req),
    .part_write (part_write),
    .part_addr (part_addr),
    .part_wdata (part_wdata),
    .part_ack (part_ack),
    .part_rdata (part_rdata)
  );

  // Write strobes and protection are ignored, and addresses are word aligned.
  logic unused_axil;

  assign unused_axil = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wstrb, s_axil_awprot, s_axil_arprot};

  // symbol time
  logic [NUM_PORTS-1:0]            port_tick;
  logic [NUM_PORTS-1:0][SYM_W-1:0] port_current;
  logic                            tracker_tick;
  logic [TAG_W-1:0]                tracker_tag;
  logic                            time_valid;
  logic [1:0]                      sym_mu;

  fhrx_sym u_sym (
    .clk (core_root_clk),
    .rst_n (core_root_rst_n),
    .sym_valid (sym_valid),
    .sym_frame (sym_frame),
    .sym_subframe (sym_subframe),
    .sym_slot (sym_slot),
    .sym_symbol (sym_symbol),
    .cfg_mu (cfg_mu),
    .cfg_window_delay (cfg_window_delay),
    .port_tick (port_tick),
    .port_current (port_current),
    .tracker_tick (tracker_tick),
    .tracker_tag (tracker_tag),
    .time_valid (time_valid),
    .sym_mu (sym_mu)
  );

  // partitions
  logic [NUM_PORTS-1:0]                  re_valid;
  logic [NUM_PORTS-1:0][3:0]             re_bank;
  logic [NUM_PORTS-1:0][BANK_ADDR_W-1:0] re_addr;
  logic [NUM_PORTS-1:0][WORD_W-1:0]      re_data;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       re_tag;
  logic [NUM_PORTS-1:0][3:0]             re_credit;
  logic [NUM_PORTS-1:0]                  ev_valid;
  logic [NUM_PORTS-1:0][1:0]             ev_kind;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       ev_tag;
  logic [NUM_PORTS-1:0][3:0]             ev_stream;
  logic [NUM_PORTS-1:0][MASK_PRBS-1:0]   ev_mask;

  fhrx_port u_port0 (
    .rx_clk (rx_root_clk[0]),
    .rx_rst_n (rx_rst_n0),
    .mac_tdata (mac0_tdata),
    .mac_tkeep (mac0_tkeep),
    .mac_tlast (mac0_tlast),
    .mac_tuser (mac0_tuser),
    .mac_tvalid (mac0_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[0]),
    .sym_current (port_current[0]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[0]),
    .re_bank (re_bank[0]),
    .re_addr (re_addr[0]),
    .re_data (re_data[0]),
    .re_tag (re_tag[0]),
    .re_credit (re_credit[0]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[0]),
    .ev_kind (ev_kind[0]),
    .ev_tag (ev_tag[0]),
    .ev_stream (ev_stream[0]),
    .ev_mask (ev_mask[0]),
    .cfg_req (part_req[0]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[0]),
    .cfg_rdata (part_rdata[0]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[3:0]),
    .scan_out (scan_out[3:0])
  );

  fhrx_port u_port1 (
    .rx_clk (rx_root_clk[1]),
    .rx_rst_n (rx_rst_n1),
    .mac_tdata (mac1_tdata),
    .mac_tkeep (mac1_tkeep),
    .mac_tlast (mac1_tlast),
    .mac_tuser (mac1_tuser),
    .mac_tvalid (mac1_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[1]),
    .sym_current (port_current[1]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[1]),
    .re_bank (re_bank[1]),
    .re_addr (re_addr[1]),
    .re_data (re_data[1]),
    .re_tag (re_tag[1]),
    .re_credit (re_credit[1]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[1]),
    .ev_kind (ev_kind[1]),
    .ev_tag (ev_tag[1]),
    .ev_stream (ev_stream[1]),
    .ev_mask (ev_mask[1]),
    .cfg_req (part_req[1]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[1]),
    .cfg_rdata (part_rdata[1]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[7:4]),
    .scan_out (scan_out[7:4])
  );

  fhrx_port u_port2 (
    .rx_clk (rx_root_clk[2]),
    .rx_rst_n (rx_rst_n2),
    .mac_tdata (mac2_tdata),
    .mac_tkeep (mac2_tkeep),
    .mac_tlast (mac2_tlast),
    .mac_tuser (mac2_tuser),
    .mac_tvalid (mac2_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[2]),
    .sym_current (port_current[2]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[2]),
    .re_bank (re_bank[2]),
    .re_addr (re_addr[2]),
    .re_data (re_data[2]),
    .re_tag (re_tag[2]),
    .re_credit (re_credit[2]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[2]),
    .ev_kind (ev_kind[2]),
    .ev_tag (ev_tag[2]),
    .ev_stream (ev_stream[2]),
    .ev_mask (ev_mask[2]),
    .cfg_req (part_req[2]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[2]),
    .cfg_rdata (part_rdata[2]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[11:8]),
    .scan_out (scan_out[11:8])
  );

  fhrx_port u_port3 (
    .rx_clk (rx_root_clk[3]),
    .rx_rst_n (rx_rst_n3),
    .mac_tdata (mac3_tdata),
    .mac_tkeep (mac3_tkeep),
    .mac_tlast (mac3_tlast),
    .mac_tuser (mac3_tuser),
    .mac_tvalid (mac3_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[3]),
    .sym_current (port_current[3]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[3]),
    .re_bank (re_bank[3]),
    .re_addr (re_addr[3]),
    .re_data (re_data[3]),
    .re_tag (re_tag[3]),
    .re_credit (re_credit[3]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[3]),
    .ev_kind (ev_kind[3]),
    .ev_tag (ev_tag[3]),
    .ev_stream (ev_stream[3]),
    .ev_mask (ev_mask[3]),
    .cfg_req (part_req[3]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[3]),
    .cfg_rdata (part_rdata[3]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[15:12]),
    .scan_out (scan_out[15:12])
  );

  fhrx_port u_port4 (
    .rx_clk (rx_root_clk[4]),
    .rx_rst_n (rx_rst_n4),
    .mac_tdata (mac4_tdata),
    .mac_tkeep (mac4_tkeep),
    .mac_tlast (mac4_tlast),
    .mac_tuser (mac4_tuser),
    .mac_tvalid (mac4_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[4]),
    .sym_current (port_current[4]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[4]),
    .re_bank (re_bank[4]),
    .re_addr (re_addr[4]),
    .re_data (re_data[4]),
    .re_tag (re_tag[4]),
    .re_credit (re_credit[4]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[4]),
    .ev_kind (ev_kind[4]),
    .ev_tag (ev_tag[4]),
    .ev_stream (ev_stream[4]),
    .ev_mask (ev_mask[4]),
    .cfg_req (part_req[4]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[4]),
    .cfg_rdata (part_rdata[4]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[19:16]),
    .scan_out (scan_out[19:16])
  );

  fhrx_port u_port5 (
    .rx_clk (rx_root_clk[5]),
    .rx_rst_n (rx_rst_n5),
    .mac_tdata (mac5_tdata),
    .mac_tkeep (mac5_tkeep),
    .mac_tlast (mac5_tlast),
    .mac_tuser (mac5_tuser),
    .mac_tvalid (mac5_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[5]),
    .sym_current (port_current[5]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[5]),
    .re_bank (re_bank[5]),
    .re_addr (re_addr[5]),
    .re_data (re_data[5]),
    .re_tag (re_tag[5]),
    .re_credit (re_credit[5]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[5]),
    .ev_kind (ev_kind[5]),
    .ev_tag (ev_tag[5]),
    .ev_stream (ev_stream[5]),
    .ev_mask (ev_mask[5]),
    .cfg_req (part_req[5]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[5]),
    .cfg_rdata (part_rdata[5]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[23:20]),
    .scan_out (scan_out[23:20])
  );

  fhrx_port u_port6 (
    .rx_clk (rx_root_clk[6]),
    .rx_rst_n (rx_rst_n6),
    .mac_tdata (mac6_tdata),
    .mac_tkeep (mac6_tkeep),
    .mac_tlast (mac6_tlast),
    .mac_tuser (mac6_tuser),
    .mac_tvalid (mac6_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[6]),
    .sym_current (port_current[6]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[6]),
    .re_bank (re_bank[6]),
    .re_addr (re_addr[6]),
    .re_data (re_data[6]),
    .re_tag (re_tag[6]),
    .re_credit (re_credit[6]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[6]),
    .ev_kind (ev_kind[6]),
    .ev_tag (ev_tag[6]),
    .ev_stream (ev_stream[6]),
    .ev_mask (ev_mask[6]),
    .cfg_req (part_req[6]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[6]),
    .cfg_rdata (part_rdata[6]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[27:24]),
    .scan_out (scan_out[27:24])
  );

  fhrx_port u_port7 (
    .rx_clk (rx_root_clk[7]),
    .rx_rst_n (rx_rst_n7),
    .mac_tdata (mac7_tdata),
    .mac_tkeep (mac7_tkeep),
    .mac_tlast (mac7_tlast),
    .mac_tuser (mac7_tuser),
    .mac_tvalid (mac7_tvalid),
    .core_clk (core_root_clk),
    .core_rst_n (core_rst_n),
    .sym_tick (port_tick[7]),
    .sym_current (port_current[7]),
    .sym_mu (sym_mu),
    .re_valid (re_valid[7]),
    .re_bank (re_bank[7]),
    .re_addr (re_addr[7]),
    .re_data (re_data[7]),
    .re_tag (re_tag[7]),
    .re_credit (re_credit[7]),
    .re_grid_ready (grid_ready),
    .ev_valid (ev_valid[7]),
    .ev_kind (ev_kind[7]),
    .ev_tag (ev_tag[7]),
    .ev_stream (ev_stream[7]),
    .ev_mask (ev_mask[7]),
    .cfg_req (part_req[7]),
    .cfg_write (part_write),
    .cfg_addr (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_ack (part_ack[7]),
    .cfg_rdata (part_rdata[7]),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in[31:28]),
    .scan_out (scan_out[31:28])
  );

  // The top's own chains are stitched in layout.
  logic unused_scan;

  assign scan_out[TOP_SCAN_CHAINS-1:NUM_PORTS * PORT_SCAN_CHAINS] = '0;
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1:NUM_PORTS * PORT_SCAN_CHAINS];

  // slot ownership
  logic [1:0]            slot_open;
  logic [1:0]            slot_closed;
  logic [1:0][TAG_W-1:0] slot_owner;

  // write crossbar
  logic [NUM_BANKS-1:0]                  drain_rd;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] drain_addr;
  logic [NUM_BANKS-1:0]                  bank_ce;
  logic [NUM_BANKS-1:0]                  bank_we;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_wdata;
  logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_rdata;

  grid_xbar u_xbar (
    .clk (core_root_clk),
    .rst_n (core_root_rst_n),
    .scan_en (scan_en),
    .re_valid (re_valid),
    .re_bank (re_bank),
    .re_addr (re_addr),
    .re_data (re_data),
    .re_tag (re_tag),
    .re_credit (re_credit),
    .grid_ready (grid_ready),
    .slot_open (slot_open),
    .slot_owner (slot_owner),
    .drain_rd (drain_rd),
    .drain_addr (drain_addr),
    .bank_ce (bank_ce),
    .bank_we (bank_we),
    .bank_addr (bank_addr),
    .bank_wdata (bank_wdata),
    .late_write (late_write)
  );

  // grid banks
  grid_bank u_bank0 (
    .clk (core_root_clk),
    .ce (bank_ce[0]),
    .we (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  grid_bank u_bank1 (
    .clk (core_root_clk),
    .ce (bank_ce[1]),
    .we (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  grid_bank u_bank2 (
    .clk (core_root_clk),
    .ce (bank_ce[2]),
    .we (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  grid_bank u_bank3 (
    .clk (core_root_clk),
    .ce (bank_ce[3]),
    .we (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  grid_bank u_bank4 (
    .clk (core_root_clk),
    .ce (bank_ce[4]),
    .we (bank_we[4]),
    .addr (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  grid_bank u_bank5 (
    .clk (core_root_clk),
    .ce (bank_ce[5]),
    .we (bank_we[5]),
    .addr (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  grid_bank u_bank6 (
    .clk (core_root_clk),
    .ce (bank_ce[6]),
    .we (bank_we[6]),
    .addr (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  grid_bank u_bank7 (
    .clk (core_root_clk),
    .ce (bank_ce[7]),
    .we (bank_we[7]),
    .addr (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  grid_bank u_bank8 (
    .clk (core_root_clk),
    .ce (bank_ce[8]),
    .we (bank_we[8]),
    .addr (bank_addr[8]),
    .wdata (bank_wdata[8]),
    .rdata (bank_rdata[8])
  );

  grid_bank u_bank9 (
    .clk (core_root_clk),
    .ce (bank_ce[9]),
    .we (bank_we[9]),
    .addr (bank_addr[9]),
    .wdata (bank_wdata[9]),
    .rdata (bank_rdata[9])
  );

  grid_bank u_bank10 (
    .clk (core_root_clk),
    .ce (bank_ce[10]),
    .we (bank_we[10]),
    .addr (bank_addr[10]),
    .wdata (bank_wdata[10]),
    .rdata (bank_rdata[10])
  );

  grid_bank u_bank11 (
    .clk (core_root_clk),
    .ce (bank_ce[11]),
    .we (bank_we[11]),
    .addr (bank_addr[11]),
    .wdata (bank_wdata[11]),
    .rdata (bank_rdata[11])
  );

  grid_bank u_bank12 (
    .clk (core_root_clk),
    .ce (bank_ce[12]),
    .we (bank_we[12]),
    .addr (bank_addr[12]),
    .wdata (bank_wdata[12]),
    .rdata (bank_rdata[12])
  );

  grid_bank u_bank13 (
    .clk (core_root_clk),
    .ce (bank_ce[13]),
    .we (bank_we[13]),
    .addr (bank_addr[13]),
    .wdata (bank_wdata[13]),
    .rdata (bank_rdata[13])
  );

  grid_bank u_bank14 (
    .clk (core_root_clk),
    .ce (bank_ce[14]),
    .we (bank_we[14]),
    .addr (bank_addr[14]),
    .wdata (bank_wdata[14]),
    .rdata (bank_rdata[14])
  );

  grid_bank u_bank15 (
    .clk (core_root_clk),
    .ce (bank_ce[15]),
    .we (bank_we[15]),
    .addr (bank_addr[15]),
    .wdata (bank_wdata[15]),
    .rdata (bank_rdata[15])
  );

  // drain
  fhrx_drain u_drain (
    .clk (core_root_clk),
    .rst_n (core_root_rst_n),
    .grid_ready (grid_ready),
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
    .slot_closed (slot_closed),
    .slot_owner (slot_owner),
    .drain_rd (drain_rd),
    .drain_addr (drain_addr),
    .bank_rdata (bank_rdata),
    .cnt_drain_error (count_drain_error),
    .cnt_ecc_corrected (count_ecc_corrected),
    .cnt_ecc_uncorrectable (count_ecc_uncorrectable)
  );

  // tracker and reports
  fhrx_tracker u_tracker (
    .clk (core_root_clk),
    .rst_n (core_root_rst_n),
    .scan_en (scan_en),
    .sym_tick (tracker_tick),
    .sym_tag (tracker_tag),
    .time_valid (time_valid),
    .cfg_prb_count (cfg_prb_count),
    .cfg_stream_enable (cfg_stream_enable),
    .ev_valid (ev_valid),
    .ev_kind (ev_kind),
    .ev_tag (ev_tag),
    .ev_stream (ev_stream),
    .ev_mask (ev_mask),
    .slot_open (slot_open),
    .slot_closed (slot_closed),
    .slot_owner (slot_owner),
    .rpt_valid (rpt_valid),
    .rpt_kind (rpt_kind),
    .rpt_tag (rpt_tag),
    .rpt_stream (rpt_stream),
    .rpt_groups (rpt_groups),
    .rpt_last (rpt_last),
    .count_late_events (count_late_events),
    .count_reports_dropped (count_reports_dropped),
    .count_symbol_forced (count_symbol_forced)
  );

endmodule
