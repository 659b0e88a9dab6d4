// Port partition: one MAC receive stream in, grid writes and tracker events out
module fhrx_port
  import fhrx_pkg::*;
(
  // MAC receive stream
  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic [63:0]                 mac_tdata,
  input  logic [7:0]                  mac_tkeep,
  input  logic                        mac_tlast,
  input  logic                        mac_tuser,
  input  logic                        mac_tvalid,

  // core clock and reset
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // symbol time
  input  logic                        sym_tick,
  input  logic [SYM_W-1:0]            sym_current,
  input  logic [1:0]                  sym_mu,

  // grid writes
  output logic                        re_valid,
  output logic [3:0]                  re_bank,
  output logic [BANK_ADDR_W-1:0]      re_addr,
  output logic [WORD_W-1:0]           re_data,
  output logic [TAG_W-1:0]            re_tag,
  input  logic [3:0]                  re_credit,
  input  logic                        re_grid_ready,

  // tracker events
  output logic                        ev_valid,
  output logic [1:0]                  ev_kind,
  output logic [TAG_W-1:0]            ev_tag,
  output logic [3:0]                  ev_stream,
  output logic [MASK_PRBS-1:0]        ev_mask,

  // register bus
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_W-1:0]       cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  // scan
  input  logic                        scan_en,
  // used once layout stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------
  // core reset
  // ------------------------------------------------------------------

  // The MAC-side reset is synchronized inside the input crossing.
  logic core_rst_sync_n;

  fhrx_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  // ------------------------------------------------------------------
  // symbol time
  // ------------------------------------------------------------------

  // The symbol time is registered as it enters, because the symbol-number
  // arithmetic behind it does not fit in what the input delay leaves of the
  // period. The partition's tick comes one cycle after the tracker's, which the
  // receive window allows.
  logic             tick_q;
  logic [SYM_W-1:0] current_q;
  logic [1:0]       mu_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= sym_tick;
    end
    current_q <= sym_current;
    mu_q <= sym_mu;
  end

  // ------------------------------------------------------------------
  // input crossing and parser
  // ------------------------------------------------------------------

  logic        port_enable;
  logic        rx_in_reset;
  logic        count_discard;
  logic        count_frame_other;

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [3:0]  beat_bytes;
  logic        beat_last;
  logic        beat_user;

  port_cdc u_cdc (
    .scan_en       (scan_en),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_tuser     (mac_tuser),
    .mac_tvalid    (mac_tvalid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .port_enable   (port_enable),
    .grid_ready    (re_grid_ready),
    .rx_in_reset   (rx_in_reset),
    .count_discard (count_discard),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_last     (beat_last),
    .beat_user     (beat_user)
  );

  logic        rec_valid;
  logic        rec_ready;
  logic [1:0]  rec_kind;
  logic [63:0] rec_data;
  logic [3:0]  rec_bytes;
  logic [15:0] rec_eaxc;
  logic [7:0]  rec_seq;
  logic [7:0]  rec_frame;
  logic [3:0]  rec_subframe;
  logic [2:0]  rec_slot;
  logic [3:0]  rec_symbol;
  logic [6:0]  rec_prb_first;
  logic [6:0]  rec_prb_count;
  logic [4:0]  rec_width;
  logic        rec_good;

  port_parse u_parse (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .sym_mu            (mu_q),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_kind          (rec_kind),
    .rec_data          (rec_data),
    .rec_bytes         (rec_bytes),
    .rec_eaxc          (rec_eaxc),
    .rec_seq           (rec_seq),
    .rec_frame         (rec_frame),
    .rec_subframe      (rec_subframe),
    .rec_slot          (rec_slot),
    .rec_symbol        (rec_symbol),
    .rec_prb_first     (rec_prb_first),
    .rec_prb_count     (rec_prb_count),
    .rec_width         (rec_width),
    .rec_good          (rec_good),
    .count_frame_other (count_frame_other)
  );

  // ------------------------------------------------------------------
  // flow lookup and registers
  // ------------------------------------------------------------------

  logic                    tok_valid;
  logic                    tok_ready;
  token_kind_t             tok_kind;
  logic [63:0]             tok_data;
  logic [3:0]              tok_bytes;
  logic [3:0]              tok_stream;
  logic [TAG_W-1:0]        tok_tag;
  logic [6:0]              tok_prb_first;
  logic [6:0]              tok_prb_count;
  logic [4:0]              tok_width;
  logic                    tok_late;
  logic                    tok_good;

  logic                    flow_write_entry;
  logic                    flow_write_seq;
  logic [FLOW_INDEX_W-1:0] flow_write_index;
  logic [31:0]             flow_write_data;
  logic [FLOW_INDEX_W-1:0] flow_read_index;
  logic [31:0]             flow_read_entry;
  logic [7:0]              flow_read_seq;

  logic                    count_frame_good;
  logic                    count_frame_bad;
  logic                    count_flow_miss;
  logic                    count_seq_error;
  logic                    count_seq_drop;
  logic                    count_late_packet;
  logic                    count_early_packet;

  port_flow u_flow (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sym_tick           (tick_q),
    .sym_current        (current_q),
    .sym_mu             (mu_q),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_kind           (rec_kind),
    .rec_data           (rec_data),
    .rec_bytes          (rec_bytes),
    .rec_eaxc           (rec_eaxc),
    .rec_seq            (rec_seq),
    .rec_frame          (rec_frame),
    .rec_subframe       (rec_subframe),
    .rec_slot           (rec_slot),
    .rec_symbol         (rec_symbol),
    .rec_prb_first      (rec_prb_first),
    .rec_prb_count      (rec_prb_count),
    .rec_width          (rec_width),
    .rec_good           (rec_good),
    .tok_valid          (tok_valid),
    .tok_ready          (tok_ready),
    .tok_kind           (tok_kind),
    .tok_data           (tok_data),
    .tok_bytes          (tok_bytes),
    .tok_stream         (tok_stream),
    .tok_tag            (tok_tag),
    .tok_prb_first      (tok_prb_first),
    .tok_prb_count      (tok_prb_count),
    .tok_width          (tok_width),
    .tok_late           (tok_late),
    .tok_good           (tok_good),
    .flow_write_entry   (flow_write_entry),
    .flow_write_seq     (flow_write_seq),
    .flow_write_index   (flow_write_index),
    .flow_write_data    (flow_write_data),
    .flow_read_index    (flow_read_index),
    .flow_read_entry    (flow_read_entry),
    .flow_read_seq      (flow_read_seq),
    .count_frame_good   (count_frame_good),
    .count_frame_bad    (count_frame_bad),
    .count_flow_miss    (count_flow_miss),
    .count_seq_error    (count_seq_error),
    .count_seq_drop     (count_seq_drop),
    .count_late_packet  (count_late_packet),
    .count_early_packet (count_early_packet)
  );

  port_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .port_enable        (port_enable),
    .rx_in_reset        (rx_in_reset),
    .count_frame_good   (count_frame_good),
    .count_frame_bad    (count_frame_bad),
    .count_frame_other  (count_frame_other),
    .count_flow_miss    (count_flow_miss),
    .count_seq_error    (count_seq_error),
    .count_seq_drop     (count_seq_drop),
    .count_late_packet  (count_late_packet),
    .count_early_packet (count_early_packet),
    .count_discard      (count_discard),
    .flow_write_entry   (flow_write_entry),
    .flow_write_seq     (flow_write_seq),
    .flow_write_index   (flow_write_index),
    .flow_write_data    (flow_write_data),
    .flow_read_index    (flow_read_index),
    .flow_read_entry    (flow_read_entry),
    .flow_read_seq      (flow_read_seq)
  );

  // ------------------------------------------------------------------
  // unpacker, block floating point and output
  // ------------------------------------------------------------------

  logic              unpack_valid;
  logic              unpack_ready;
  token_kind_t       unpack_kind;
  logic [15:0]       unpack_i;
  logic [15:0]       unpack_q;
  logic [3:0]        unpack_exponent;
  logic [3:0]        unpack_stream;
  logic [TAG_W-1:0]  unpack_tag;
  logic [9:0]        unpack_index;
  logic [6:0]        unpack_prb_first;
  logic [6:0]        unpack_prb_end;
  logic              unpack_late;
  logic              unpack_good;

  port_unpack u_unpack (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_kind      (tok_kind),
    .tok_data      (tok_data),
    .tok_bytes     (tok_bytes),
    .tok_stream    (tok_stream),
    .tok_tag       (tok_tag),
    .tok_prb_first (tok_prb_first),
    .tok_prb_count (tok_prb_count),
    .tok_width     (tok_width),
    .tok_late      (tok_late),
    .tok_good      (tok_good),
    .out_valid     (unpack_valid),
    .out_ready     (unpack_ready),
    .out_kind      (unpack_kind),
    .out_i         (unpack_i),
    .out_q         (unpack_q),
    .out_exponent  (unpack_exponent),
    .out_stream    (unpack_stream),
    .out_tag       (unpack_tag),
    .out_index     (unpack_index),
    .out_prb_first (unpack_prb_first),
    .out_prb_end   (unpack_prb_end),
    .out_late      (unpack_late),
    .out_good      (unpack_good)
  );

  // Everything but the values rides along the expansion unchanged.
  localparam int SIDE_W = $bits(token_kind_t) + 4 + TAG_W + 10 + 7 + 7 + 2;

  logic              expanded_valid;
  logic              expanded_ready;
  logic [15:0]       expanded_i;
  logic [15:0]       expanded_q;
  logic [SIDE_W-1:0] expanded_side;
  token_kind_t       expanded_kind;
  logic [3:0]        expanded_stream;
  logic [TAG_W-1:0]  expanded_tag;
  logic [9:0]        expanded_index;
  logic [6:0]        expanded_prb_first;
  logic [6:0]        expanded_prb_end;
  logic              expanded_late;
  logic              expanded_good;

  port_bfp #(
    .SIDE_W (SIDE_W)
  ) u_bfp (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (unpack_valid),
    .in_ready    (unpack_ready),
    .in_i        (unpack_i),
    .in_q        (unpack_q),
    .in_exponent (unpack_exponent),
    .in_side     ({unpack_kind, unpack_stream, unpack_tag, unpack_index,
                   unpack_prb_first, unpack_prb_end, unpack_late, unpack_good}),
    .out_valid   (expanded_valid),
    .out_ready   (expanded_ready),
    .out_i       (expanded_i),
    .out_q       (expanded_q),
    .out_side    (expanded_side)
  );

  assign {expanded_kind, expanded_stream, expanded_tag, expanded_index,
          expanded_prb_first, expanded_prb_end, expanded_late, expanded_good} = expanded_side;

  port_out u_out (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (expanded_valid),
    .in_ready     (expanded_ready),
    .in_kind      (expanded_kind),
    .in_i         (expanded_i),
    .in_q         (expanded_q),
    .in_stream    (expanded_stream),
    .in_tag       (expanded_tag),
    .in_index     (expanded_index),
    .in_prb_first (expanded_prb_first),
    .in_prb_end   (expanded_prb_end),
    .in_late      (expanded_late),
    .in_good      (expanded_good),
    .re_valid     (re_valid),
    .re_bank      (re_bank),
    .re_addr      (re_addr),
    .re_data      (re_data),
    .re_tag       (re_tag),
    .re_credit    (re_credit),
    .ev_valid     (ev_valid),
    .ev_kind      (ev_kind),
    .ev_tag       (ev_tag),
    .ev_stream    (ev_stream),
    .ev_mask      (ev_mask)
  );

  // ------------------------------------------------------------------
  // scan
  // ------------------------------------------------------------------

  // Chains are stitched in layout, which replaces these ties.
  assign scan_out = '0;

endmodule
