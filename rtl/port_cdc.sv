// MAC input crossing: the receive stream goes from rx_clk to core_clk through
// an asynchronous FIFO of 32 beats with Gray-coded pointers. Each side only
// runs the FIFO while it is out of reset and has seen the other side out of
// reset, and a reset of either side empties the FIFO and ends the frame in
// flight as truncated. The core side passes or discards whole frames at their
// first beat, depending on the port enable and the end of the grid clear.
module port_cdc (
  input  logic        scan_en,

  // MAC side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] mac_tdata,
  input  logic [7:0]  mac_tkeep,
  input  logic        mac_tlast,
  input  logic        mac_tuser,
  input  logic        mac_tvalid,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_enable,
  input  logic        grid_ready,
  output logic        rx_in_reset,
  output logic        count_discard,

  // beats to the parser
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_bytes,
  output logic        beat_last,
  output logic        beat_user
);

  localparam int DEPTH = 32;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int POINTER_W = ADDR_W + 1;
  localparam int ENTRY_W = 64 + 4 + 2;

  // An entry of zero bytes with last and user set is a truncation marker.
  localparam logic [ENTRY_W-1:0] TRUNCATION_MARKER = {1'b1, 1'b1, 4'd0, 64'd0};

  function automatic logic [POINTER_W-1:0] binary_to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] gray_to_binary(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // MAC side
  // ------------------------------------------------------------------

  logic rx_rst_sync_n;

  fhrx_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .rst_sync_n (rx_rst_sync_n)
  );

  // input register
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [3:0]  in_bytes_q;
  logic        in_last_q;
  logic        in_user_q;
  logic [3:0]  keep_bytes;

  always_comb begin
    keep_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (mac_tkeep[i]) begin
        keep_bytes = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= mac_tvalid;
    end
    in_data_q <= mac_tdata;
    in_bytes_q <= keep_bytes;
    in_last_q <= mac_tlast;
    in_user_q <= mac_tuser && mac_tlast;
  end

  // reset handshake, MAC side
  // rx_live_q rises only after the core side has answered that it saw this
  // side down, so a short rx reset still empties the FIFO on both sides. Each
  // answer leaves a cycle after the answering side has cleared its pointer,
  // so that the pointer reaching the other side is already the cleared one.
  logic core_live_q;
  logic core_live_rx;
  logic core_seen_q;
  logic core_seen_echo_q;
  logic rx_live_q;
  logic rx_seen_echo_q;
  logic rx_live_echo;
  logic write_run;

  fhrx_sync u_core_live_sync (
    .clk (rx_clk),
    .d   (core_live_q),
    .q   (core_live_rx)
  );

  fhrx_sync u_rx_echo_sync (
    .clk (rx_clk),
    .d   (rx_seen_echo_q),
    .q   (rx_live_echo)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      rx_live_q <= 1'b0;
      core_seen_q <= 1'b0;
      core_seen_echo_q <= 1'b0;
    end else begin
      if (!rx_live_echo) begin
        rx_live_q <= 1'b1;
      end
      core_seen_q <= core_live_rx;
      core_seen_echo_q <= core_seen_q;
    end
  end

  assign write_run = rx_live_q && core_live_rx;

  // write pointer and fill level
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] write_gray_q;
  logic [POINTER_W-1:0] read_gray_q;
  logic [POINTER_W-1:0] read_gray_rx;
  logic [POINTER_W-1:0] fill_level;
  logic                 room_for_beat;

  fhrx_sync #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (read_gray_q),
    .q   (read_gray_rx)
  );

  // Beats stop one entry short of full, so a truncation marker always fits.
  assign fill_level = write_pointer_q - gray_to_binary(read_gray_rx);
  assign room_for_beat = fill_level < POINTER_W'(DEPTH - 1);

  // frame tracking and writes
  // The MAC may still be in a frame when this side leaves reset, and its
  // payload can hold anything, so the first frame start is the beat after the
  // first tlast. That tail goes into the FIFO as a single marker, which the
  // core side counts as a discarded frame.
  logic frame_start_q;
  logic tail_q;
  logic writing_q;
  logic write_beat;
  logic write_marker;
  logic write_tail;
  logic frame_start_ok;

  assign frame_start_ok = in_valid_q && frame_start_q && write_run && room_for_beat;
  assign write_beat = frame_start_ok
                      || (in_valid_q && !frame_start_q && writing_q && write_run && room_for_beat);
  assign write_marker = in_valid_q && !frame_start_q && writing_q && write_run && !room_for_beat;
  assign write_tail = in_valid_q && in_last_q && tail_q && write_run && room_for_beat;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      frame_start_q <= 1'b0;
      tail_q <= 1'b1;
      writing_q <= 1'b0;
    end else begin
      if (in_valid_q && in_last_q) begin
        tail_q <= 1'b0;
      end
      if (in_valid_q) begin
        frame_start_q <= in_last_q;
        if (frame_start_q) begin
          writing_q <= frame_start_ok && !in_last_q;
        end else if (!write_run || !room_for_beat || in_last_q) begin
          writing_q <= 1'b0;
        end
      end else if (!write_run) begin
        writing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!write_run) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_beat || write_marker || write_tail) begin
      write_pointer_q <= write_pointer_q + POINTER_W'(1);
      write_gray_q <= binary_to_gray(write_pointer_q + POINTER_W'(1));
    end
  end

  // storage, one clock gate per entry in place of a hold multiplexer per bit
  logic [ENTRY_W-1:0] storage [DEPTH];
  logic [ENTRY_W-1:0] write_value;

  assign write_value = (write_marker || write_tail) ? TRUNCATION_MARKER
                                                   : {in_user_q, in_last_q, in_bytes_q, in_data_q};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    fhrx_clock_gate u_entry_gate (
      .clk     (rx_clk),
      .enable  ((write_beat || write_marker || write_tail) && write_pointer_q[ADDR_W-1:0] == ADDR_W'(e)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= write_value;
    end

    assign storage[e] = entry_q;
  end

  // ------------------------------------------------------------------
  // core side
  // ------------------------------------------------------------------

  // reset handshake, core side
  logic rx_live_core;
  logic rx_seen_q;
  logic core_live_echo;
  logic read_run;

  fhrx_sync u_rx_live_sync (
    .clk (core_clk),
    .d   (rx_live_q),
    .q   (rx_live_core)
  );

  fhrx_sync u_core_echo_sync (
    .clk (core_clk),
    .d   (core_seen_echo_q),
    .q   (core_live_echo)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_live_q <= 1'b0;
      rx_seen_q <= 1'b0;
      rx_seen_echo_q <= 1'b0;
    end else begin
      if (!core_live_echo) begin
        core_live_q <= 1'b1;
      end
      rx_seen_q <= rx_live_core;
      rx_seen_echo_q <= rx_seen_q;
    end
  end

  assign read_run = core_live_q && rx_live_core;
  assign rx_in_reset = !rx_live_core;

  // read pointer
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W-1:0] write_gray_core;
  logic                 fifo_empty;
  logic                 pop;

  fhrx_sync #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  assign fifo_empty = read_gray_q == write_gray_core;

  // The one-hot copy of the read address drives the storage read, which keeps
  // the fanout of each select bit to one entry.
  logic [DEPTH-1:0] read_select_q;

  always_ff @(posedge core_clk) begin
    if (!read_run) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      read_select_q <= DEPTH'(1);
    end else if (pop) begin
      read_pointer_q <= read_pointer_q + POINTER_W'(1);
      read_gray_q <= binary_to_gray(read_pointer_q + POINTER_W'(1));
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end
  end

  // frame filter
  logic [ENTRY_W-1:0] read_entry;
  logic               read_last;
  logic               read_tail;
  logic               passing_q;
  logic               dropping_q;
  logic               truncate_pending_q;
  logic               frame_start;
  logic               accept_frame;
  logic               push_entry;
  logic               push_marker;
  logic               skid_space;

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_entry = read_entry | (storage[e] & {ENTRY_W{read_select_q[e]}});
    end
  end

  // A marker at a frame start stands for a tail that the MAC side discarded.
  assign read_last = read_entry[ENTRY_W-2];
  assign read_tail = read_entry[67:64] == 4'd0;
  assign frame_start = !passing_q && !dropping_q;
  assign accept_frame = port_enable && grid_ready && !read_tail;
  assign pop = read_run && !fifo_empty && skid_space && !truncate_pending_q;
  assign push_entry = pop && (passing_q || (frame_start && accept_frame));
  assign push_marker = truncate_pending_q && skid_space;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      passing_q <= 1'b0;
      dropping_q <= 1'b0;
      truncate_pending_q <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      count_discard <= pop && frame_start && !accept_frame;
      if (!read_run) begin
        passing_q <= 1'b0;
        dropping_q <= 1'b0;
        if (passing_q) begin
          truncate_pending_q <= 1'b1;
        end
      end else if (pop) begin
        if (frame_start) begin
          passing_q <= accept_frame && !read_last;
          dropping_q <= !accept_frame && !read_last;
        end else begin
          passing_q <= passing_q && !read_last;
          dropping_q <= dropping_q && !read_last;
        end
      end
      if (push_marker) begin
        truncate_pending_q <= 1'b0;
      end
    end
  end

  // output skid, two entries
  logic [ENTRY_W-1:0] skid_q [2];
  logic [1:0]         skid_count_q;
  logic               skid_head_q;
  logic               skid_tail_q;
  logic               skid_push;
  logic               skid_pop;
  logic [ENTRY_W-1:0] skid_head;

  assign skid_space = skid_count_q != 2'd2;
  assign skid_push = push_entry || push_marker;
  assign skid_pop = beat_valid && beat_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_count_q <= '0;
      skid_head_q <= 1'b0;
      skid_tail_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_tail_q <= !skid_tail_q;
      end
      if (skid_pop) begin
        skid_head_q <= !skid_head_q;
      end
    end
  end

  // The free tail entry is written every cycle, and the tail moves on a push.
  always_ff @(posedge core_clk) begin
    if (skid_space) begin
      skid_q[skid_tail_q] <= truncate_pending_q ? TRUNCATION_MARKER : read_entry;
    end
  end

  assign skid_head = skid_q[skid_head_q];
  assign beat_valid = skid_count_q != 2'd0;
  assign beat_data = skid_head[63:0];
  assign beat_bytes = skid_head[67:64];
  assign beat_last = skid_head[68];
  assign beat_user = skid_head[69];

endmodule
