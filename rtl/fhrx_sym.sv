// Symbol time: the accepting symbol number and the tick, from the timing bus.
// We register the bus, form L = ((frame x 10 + subframe) x 2^mu + slot) x 14 + symbol
// in two stages and subtract the window delay modulo M = 35,840 x 2^mu. The tick
// comes three cycles after sym_valid, and nothing is accepting before the first one.
module fhrx_sym
  import fhrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // symbol timing bus
  input  logic             sym_valid,
  input  logic [7:0]       sym_frame,
  input  logic [3:0]       sym_subframe,
  input  logic [5:0]       sym_slot,
  input  logic [3:0]       sym_symbol,

  // configuration, static
  input  logic [1:0]       cfg_mu,
  input  logic [2:0]       cfg_window_delay,

  // symbol time, one copy per partition and one for the tracker
  output logic [NUM_PORTS-1:0]            port_tick,
  output logic [NUM_PORTS-1:0][SYM_W-1:0] port_current,
  output logic                            tracker_tick,
  output logic [TAG_W-1:0]                tracker_tag,
  output logic                            time_valid,
  output logic [1:0]                      sym_mu
);

  localparam logic [SYM_W-1:0] MODULUS_MU0 = SYM_W'(35840);

  // configuration copies on the core clock
  logic [2:0]       delay_q;
  logic [SYM_W-1:0] modulus_q;

  always_ff @(posedge clk) begin
    sym_mu <= cfg_mu;
    delay_q <= cfg_window_delay;
    modulus_q <= MODULUS_MU0 << cfg_mu;
  end

  // input register, frame and subframe already scaled by 2^mu
  logic        valid_q;
  logic [10:0] frame_scaled_q;
  logic [6:0]  subframe_scaled_q;
  logic [5:0]  slot_q;
  logic [3:0]  symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sym_valid;
    end
    frame_scaled_q <= {3'b000, sym_frame} << sym_mu;
    subframe_scaled_q <= {3'b000, sym_subframe} << sym_mu;
    slot_q <= sym_slot;
    symbol_q <= sym_symbol;
  end

  // slot count: (frame x 10 + subframe) x 2^mu + slot
  logic [14:0]      slot_count;
  logic [4:0]       symbol_offset;
  logic             first_symbols;
  logic [SYM_W-1:0] wrapped;

  assign slot_count = ({4'b0000, frame_scaled_q} << 3) + ({4'b0000, frame_scaled_q} << 1) + 15'(subframe_scaled_q) + 15'(slot_q);
  assign symbol_offset = {1'b0, symbol_q} - {2'b00, delay_q};

  // Only the symbols at the very start of the count go below zero when the
  // delay is taken off, so we detect them on the fields and add M back.
  assign first_symbols = (frame_scaled_q == '0) && (subframe_scaled_q == '0) && (slot_q == '0) && symbol_offset[4];
  assign wrapped = modulus_q + {{(SYM_W - 5){symbol_offset[4]}}, symbol_offset};

  logic             count_valid_q;
  logic [14:0]      slot_count_q;
  logic [4:0]       symbol_offset_q;
  logic             first_symbols_q;
  logic [SYM_W-1:0] wrapped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= valid_q;
    end
    slot_count_q <= slot_count;
    symbol_offset_q <= symbol_offset;
    first_symbols_q <= first_symbols;
    wrapped_q <= wrapped;
  end

  // symbol number: slot count x 14 + symbol - delay
  logic [SYM_W-1:0] accepting;

  assign accepting = ({4'b0000, slot_count_q} << 4) - ({4'b0000, slot_count_q} << 1) + {{(SYM_W - 5){symbol_offset_q[4]}}, symbol_offset_q};

  // tick
  // The last register is copied once per partition and once for the tracker,
  // each placed beside its load, so that the tick arrives everywhere in the same cycle.
  logic [SYM_W-1:0] current;

  assign current = first_symbols_q ? wrapped_q : accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_tick <= '0;
      port_current <= '0;
      tracker_tick <= 1'b0;
      tracker_tag <= '0;
      time_valid <= 1'b0;
    end else begin
      port_tick <= {NUM_PORTS{count_valid_q}};
      tracker_tick <= count_valid_q;
      if (count_valid_q) begin
        port_current <= {NUM_PORTS{current}};
        tracker_tag <= current[TAG_W-1:0];
        time_valid <= 1'b1;
      end
    end
  end

endmodule
