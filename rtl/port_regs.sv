// Partition registers: port control and status, counters, flow-table access
module port_regs
  import fhrx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // register bus
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // control and status
  output logic                    port_enable,
  input  logic                    rx_in_reset,

  // counter increments
  input  logic                    count_frame_good,
  input  logic                    count_frame_bad,
  input  logic                    count_frame_other,
  input  logic                    count_flow_miss,
  input  logic                    count_seq_error,
  input  logic                    count_seq_drop,
  input  logic                    count_late_packet,
  input  logic                    count_early_packet,
  input  logic                    count_discard,

  // flow table
  output logic                    flow_write_entry,
  output logic                    flow_write_seq,
  output logic [FLOW_INDEX_W-1:0] flow_write_index,
  output logic [31:0]             flow_write_data,
  output logic [FLOW_INDEX_W-1:0] flow_read_index,
  input  logic [31:0]             flow_read_entry,
  input  logic [7:0]              flow_read_seq
);

  // word addresses
  localparam logic [CFG_ADDR_W-1:0] ADDR_PORT_CONTROL = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] ADDR_PORT_STATUS = 8'h01;
  localparam int COUNTER_BASE = 4;
  localparam int NUM_COUNTERS = 9;
  localparam int FLOW_BASE = 128;

  // request register
  logic                  request_q;
  logic                  write_q;
  logic [CFG_ADDR_W-1:0] address_q;
  logic [31:0]           wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      request_q <= cfg_req;
      if (cfg_req) begin
        write_q <= cfg_write;
        address_q <= cfg_addr;
        wdata_q <= cfg_wdata;
      end
    end
  end

  // address decode
  logic                    flow_space;
  logic [CFG_ADDR_W-2:0]   entry_number;
  logic                    entry_exists;
  logic                    counter_space;
  logic [CFG_ADDR_W-1:0]   counter_offset;

  assign flow_space = address_q >= CFG_ADDR_W'(FLOW_BASE);
  assign entry_number = address_q[CFG_ADDR_W-1:1] - (CFG_ADDR_W-1)'(FLOW_BASE / 2);
  assign entry_exists = entry_number < (CFG_ADDR_W-1)'(FLOW_ENTRIES);
  assign counter_offset = address_q - CFG_ADDR_W'(COUNTER_BASE);
  assign counter_space = address_q >= CFG_ADDR_W'(COUNTER_BASE)
                         && counter_offset < CFG_ADDR_W'(NUM_COUNTERS);

  // writes
  logic write_now;

  assign write_now = request_q && write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      flow_write_entry <= 1'b0;
      flow_write_seq <= 1'b0;
    end else begin
      if (write_now && address_q == ADDR_PORT_CONTROL) begin
        port_enable <= wdata_q[0];
      end
      flow_write_entry <= write_now && flow_space && entry_exists && !address_q[0];
      flow_write_seq <= write_now && flow_space && entry_exists && address_q[0];
    end
  end

  // The request fields hold until the next request, which comes after the
  // answer, so the table write in the cycle after decode can use them as is.
  assign flow_write_index = entry_number[FLOW_INDEX_W-1:0];
  assign flow_write_data = wdata_q;
  assign flow_read_index = entry_number[FLOW_INDEX_W-1:0];

  // counters
  logic [NUM_COUNTERS-1:0] increment_q;
  logic [31:0]             counter_q [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= {count_discard,
                      count_early_packet,
                      count_late_packet,
                      count_seq_drop,
                      count_seq_error,
                      count_flow_miss,
                      count_frame_other,
                      count_frame_bad,
                      count_frame_good};
    end
  end

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[i] <= '0;
      end else if (increment_q[i]) begin
        counter_q[i] <= counter_q[i] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (flow_space) begin
      if (entry_exists) begin
        read_value = address_q[0] ? {24'd0, flow_read_seq} : flow_read_entry;
      end
    end else if (counter_space) begin
      read_value = counter_q[counter_offset[3:0]];
    end else if (address_q == ADDR_PORT_CONTROL) begin
      read_value = {31'd0, port_enable};
    end else if (address_q == ADDR_PORT_STATUS) begin
      read_value = {31'd0, rx_in_reset};
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request_q;
      cfg_rdata <= write_q ? 32'd0 : read_value;
    end
  end

endmodule
