// Frame builder and reference arithmetic of the top-level testbench
package fhrx_tb_pkg;

  localparam int PORTS = 8;
  localparam int STREAMS = 16;
  localparam int PRBS = 85;
  localparam int GROUPS = 22;
  localparam int MAX_SECTIONS = 4;
  localparam int ETHERTYPE_ECPRI = 16'hAEFE;

  // header faults, each breaking one check of the first 26 bytes
  localparam int HEADER_OK = 0;
  localparam int HEADER_ETHERTYPE = 1;
  localparam int HEADER_REVISION = 2;
  localparam int HEADER_CONCAT = 3;
  localparam int HEADER_MESSAGE = 4;
  localparam int HEADER_PAYLOAD_SIZE = 5;
  localparam int HEADER_E_BIT = 6;
  localparam int HEADER_SUBSEQUENCE = 7;
  localparam int HEADER_DIRECTION = 8;
  localparam int HEADER_VERSION = 9;
  localparam int HEADER_SUBFRAME = 10;
  localparam int HEADER_SLOT = 11;
  localparam int HEADER_SYMBOL = 12;
  localparam int HEADER_FAULTS = 13;

  // section header faults
  localparam int SECTION_OK = 0;
  localparam int SECTION_RB = 1;
  localparam int SECTION_SYMINC = 2;
  localparam int SECTION_RANGE = 3;
  localparam int SECTION_ZERO = 4;
  localparam int SECTION_WIDTH = 5;
  localparam int SECTION_METHOD = 6;
  localparam int SECTION_FAULTS = 7;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    int port;
    int pc_id;
    int seq;
    int symbol;
    int mu;
    bit vlan;
    int sections;
    int start_prb [MAX_SECTIONS];
    int num_prb [MAX_SECTIONS];
    int width [MAX_SECTIONS];
    int seed;
    int pad_bytes;
    int header_fault;
    int fault_section;
    int section_fault;
    int cut_bytes;
    bit bad_fcs;
    int gap;
    int slow_from_beat;
    int slow_gap;
    bit tail;
  } frame_t;

  function automatic frame_t new_frame(int port, int pc_id, int seq, int symbol, int mu,
                                       int start_prb, int num_prb, int width, int seed);
    /* verilator no_inline_task */
    frame_t f;
    f.port = port;
    f.pc_id = pc_id;
    f.seq = seq & 255;
    f.symbol = symbol;
    f.mu = mu;
    f.vlan = 1'b0;
    f.sections = 1;
    for (int i = 0; i < MAX_SECTIONS; i++) begin
      f.start_prb[i] = 0;
      f.num_prb[i] = 0;
      f.width[i] = 8;
    end
    f.start_prb[0] = start_prb;
    f.num_prb[0] = num_prb;
    f.width[0] = width;
    f.seed = seed;
    f.pad_bytes = 0;
    f.header_fault = HEADER_OK;
    f.fault_section = -1;
    f.section_fault = SECTION_OK;
    f.cut_bytes = 0;
    f.bad_fcs = 1'b0;
    f.gap = 0;
    f.slow_from_beat = -1;
    f.slow_gap = 0;
    f.tail = 1'b0;
    return f;
  endfunction

  function automatic void add_section(ref frame_t f, input int start_prb, input int num_prb,
                                      input int width);
    f.start_prb[f.sections] = start_prb;
    f.num_prb[f.sections] = num_prb;
    f.width[f.sections] = width;
    f.sections++;
  endfunction

  // symbol number arithmetic
  function automatic int symbol_modulus(int mu);
    return 35840 << mu;
  endfunction

  function automatic int symbol_wrap(int value, int mu);
    int modulus = symbol_modulus(mu);
    int result = value % modulus;
    if (result < 0) begin
      result += modulus;
    end
    return result;
  endfunction

  function automatic void symbol_fields(input int symbol, input int mu, output int frame_id,
                                        output int subframe, output int slot, output int symbol_id);
    int slots = 1 << mu;
    symbol_id = symbol % 14;
    slot = (symbol / 14) % slots;
    subframe = (symbol / (14 * slots)) % 10;
    frame_id = (symbol / (140 * slots)) % 256;
  endfunction

  // deterministic pattern source, the same in every simulator
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x;
    x = a * 32'h9E3779B1;
    x = x ^ (b * 32'h85EBCA77);
    x = x ^ (c * 32'hC2B2AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic int exponent_of(int seed, int prb);
    int unsigned h = mix(seed, prb, 32'h0E0E0E0E);
    if (h[4]) begin
      return h[1:0];
    end
    return h[3:0];
  endfunction

  // Mantissas 0 and 1 of every PRB take the extreme codes, so that saturation and
  // sign extension are hit at every width.
  function automatic int mantissa_of(int seed, int prb, int index, int width);
    int unsigned mask = (32'd1 << width) - 1;
    if (index == 0) begin
      return 1 << (width - 1);
    end
    if (index == 1) begin
      return mask >> 1;
    end
    return mix(seed, prb, index) & mask;
  endfunction

  function automatic logic [15:0] bfp_value(int mantissa, int width, int exponent);
    longint value = mantissa;
    if (mantissa >= (1 << (width - 1))) begin
      value = value - (longint'(1) << width);
    end
    value = value <<< exponent;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value[15:0];
  endfunction

  // RE k of PRB p as stored in the grid: I in bits 15:0, Q in bits 31:16
  function automatic logic [31:0] re_word(int seed, int prb, int re, int width);
    /* verilator no_inline_task */
    int exponent = exponent_of(seed, prb);
    logic [15:0] i_value = bfp_value(mantissa_of(seed, prb, 2 * re, width), width, exponent);
    logic [15:0] q_value = bfp_value(mantissa_of(seed, prb, 2 * re + 1, width), width, exponent);
    return {q_value, i_value};
  endfunction

  function automatic int prb_bytes(int width);
    return 1 + 3 * width;
  endfunction

  function automatic logic [GROUPS-1:0] groups_of(int start_prb, int num_prb);
    logic [GROUPS-1:0] groups = '0;
    for (int p = start_prb; p < start_prb + num_prb; p++) begin
      if (p < 4 * GROUPS) begin
        groups[p / 4] = 1'b1;
      end
    end
    return groups;
  endfunction

  function automatic void push16(ref byte_queue_t bytes, input int value);
    bytes.push_back(8'((value >> 8) & 255));
    bytes.push_back(8'(value & 255));
  endfunction

  function automatic byte_queue_t build_frame(frame_t f);
    /* verilator no_inline_task */
    byte_queue_t bytes;
    int frame_id;
    int subframe;
    int slot;
    int symbol_id;
    int payload;
    int size_offset;

    // Ethernet header
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(8'h02 + 8'(i));
    end
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(8'h10 + 8'(f.port * 16) + 8'(i));
    end
    if (f.vlan) begin
      push16(bytes, 16'h8100);
      push16(bytes, 16'h6000 + f.port);
    end
    push16(bytes, (f.header_fault == HEADER_ETHERTYPE) ? 16'h0800 : ETHERTYPE_ECPRI);

    // eCPRI common header
    bytes.push_back((f.header_fault == HEADER_REVISION) ? 8'h20
                    : (f.header_fault == HEADER_CONCAT) ? 8'h11 : 8'h10);
    bytes.push_back((f.header_fault == HEADER_MESSAGE) ? 8'h02 : 8'h00);
    size_offset = bytes.size();
    push16(bytes, 0);
    push16(bytes, f.pc_id);
    bytes.push_back(8'(f.seq));
    bytes.push_back((f.header_fault == HEADER_E_BIT) ? 8'h00
                    : (f.header_fault == HEADER_SUBSEQUENCE) ? 8'h81 : 8'h80);

    // O-RAN application header
    symbol_fields(f.symbol, f.mu, frame_id, subframe, slot, symbol_id);
    if (f.header_fault == HEADER_SUBFRAME) begin
      subframe = 10 + (f.seed & 3);
    end
    if (f.header_fault == HEADER_SLOT) begin
      slot = 1 << f.mu;
    end
    if (f.header_fault == HEADER_SYMBOL) begin
      symbol_id = 14;
    end
    bytes.push_back((f.header_fault == HEADER_DIRECTION) ? 8'h90
                    : (f.header_fault == HEADER_VERSION) ? 8'h20 : 8'h10);
    bytes.push_back(8'(frame_id));
    push16(bytes, (subframe << 12) | (slot << 6) | symbol_id);

    // sections
    for (int s = 0; s < f.sections; s++) begin
      logic [47:0] header;
      int width = f.width[s];
      int width_code = width & 15;
      int start_prb = f.start_prb[s];
      int num_prb = f.num_prb[s];
      int method = 1;
      logic rb = 1'b0;
      logic sym_inc = 1'b0;
      if (s == f.fault_section) begin
        case (f.section_fault)
          SECTION_RB: rb = 1'b1;
          SECTION_SYMINC: sym_inc = 1'b1;
          SECTION_RANGE: start_prb = PRBS - num_prb + 1;
          SECTION_ZERO: num_prb = 0;
          SECTION_WIDTH: width_code = 4;
          SECTION_METHOD: method = 0;
          default: ;
        endcase
      end
      header = {12'(f.seed + s), rb, sym_inc, 10'(start_prb), 8'(num_prb), 4'(width_code),
                4'(method), 8'h00};
      for (int i = 5; i >= 0; i--) begin
        bytes.push_back(header[8*i+:8]);
      end
      for (int p = start_prb; p < start_prb + num_prb; p++) begin
        logic [31:0] accumulator = 0;
        int bits = 0;
        bytes.push_back(8'(exponent_of(f.seed, p)));
        for (int m = 0; m < 24; m++) begin
          accumulator = (accumulator << width) | 32'(mantissa_of(f.seed, p, m, width));
          bits += width;
          while (bits >= 8) begin
            bytes.push_back(8'(accumulator >> (bits - 8)));
            bits -= 8;
          end
        end
      end
    end

    // payload size counts from PC_ID to the end of the last section
    payload = bytes.size() - size_offset - 2;
    if (f.header_fault == HEADER_PAYLOAD_SIZE) begin
      payload = 7;
    end
    bytes[size_offset] = 8'(payload >> 8);
    bytes[size_offset + 1] = 8'(payload);

    // short payload, then padding
    for (int i = 0; i < f.cut_bytes; i++) begin
      void'(bytes.pop_back());
    end
    while (bytes.size() < 60) begin
      bytes.push_back(8'h00);
    end
    for (int i = 0; i < f.pad_bytes; i++) begin
      bytes.push_back(8'(mix(f.seed, i, 7)));
    end
    return bytes;
  endfunction

endpackage
