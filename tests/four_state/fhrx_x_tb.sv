// Four-state check of fhrx: no control output is unknown once reset is released,
// and the partitions' registers hold their reset values after bring-up.
// With +random_start the simulator runs fhrx in two states from a random
// start, and the same bring-up and reads show that every partition register
// reads its reset value whatever the flops power up with; the result line
// then begins RANDOM START instead of FOUR STATE.
`timescale 1ns / 1ps

module fhrx_x_tb;
  import fhrx_pkg::*;

  localparam int RESET_CYCLES = 40;
  localparam int CLEAR_CYCLES = 2048;
  localparam int SAMPLED_CYCLES = 4000;
  localparam int ANSWER_LIMIT = 300;
  localparam int REG_CORE_STATUS = 16'h0100;

  // clocks: core at 1 GHz, MAC receive clocks at 156.25 MHz
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1;
  logic rx_clk2;
  logic rx_clk3;
  logic rx_clk4;
  logic rx_clk5;
  logic rx_clk6;
  logic rx_clk7;

  always #0.5 core_clk = ~core_clk;
  always #3.2 rx_clk0 = ~rx_clk0;
  assign rx_clk1 = rx_clk0;
  assign rx_clk2 = rx_clk0;
  assign rx_clk3 = rx_clk0;
  assign rx_clk4 = rx_clk0;
  assign rx_clk5 = rx_clk0;
  assign rx_clk6 = rx_clk0;
  assign rx_clk7 = rx_clk0;

  // resets
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n0 = 1'b0;
  logic rx_rst_n1 = 1'b0;
  logic rx_rst_n2 = 1'b0;
  logic rx_rst_n3 = 1'b0;
  logic rx_rst_n4 = 1'b0;
  logic rx_rst_n5 = 1'b0;
  logic rx_rst_n6 = 1'b0;
  logic rx_rst_n7 = 1'b0;

  // test pins, held in functional mode
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // MAC streams, idle
  logic [63:0] mac0_tdata = '0;
  logic [7:0] mac0_tkeep = '0;
  logic mac0_tlast = 1'b0;
  logic mac0_tuser = 1'b0;
  logic mac0_tvalid = 1'b0;
  logic [63:0] mac1_tdata = '0;
  logic [7:0] mac1_tkeep = '0;
  logic mac1_tlast = 1'b0;
  logic mac1_tuser = 1'b0;
  logic mac1_tvalid = 1'b0;
  logic [63:0] mac2_tdata = '0;
  logic [7:0] mac2_tkeep = '0;
  logic mac2_tlast = 1'b0;
  logic mac2_tuser = 1'b0;
  logic mac2_tvalid = 1'b0;
  logic [63:0] mac3_tdata = '0;
  logic [7:0] mac3_tkeep = '0;
  logic mac3_tlast = 1'b0;
  logic mac3_tuser = 1'b0;
  logic mac3_tvalid = 1'b0;
  logic [63:0] mac4_tdata = '0;
  logic [7:0] mac4_tkeep = '0;
  logic mac4_tlast = 1'b0;
  logic mac4_tuser = 1'b0;
  logic mac4_tvalid = 1'b0;
  logic [63:0] mac5_tdata = '0;
  logic [7:0] mac5_tkeep = '0;
  logic mac5_tlast = 1'b0;
  logic mac5_tuser = 1'b0;
  logic mac5_tvalid = 1'b0;
  logic [63:0] mac6_tdata = '0;
  logic [7:0] mac6_tkeep = '0;
  logic mac6_tlast = 1'b0;
  logic mac6_tuser = 1'b0;
  logic mac6_tvalid = 1'b0;
  logic [63:0] mac7_tdata = '0;
  logic [7:0] mac7_tkeep = '0;
  logic mac7_tlast = 1'b0;
  logic mac7_tuser = 1'b0;
  logic mac7_tvalid = 1'b0;

  // symbol timing bus, idle
  logic sym_valid = 1'b0;
  logic [7:0] sym_frame = '0;
  logic [3:0] sym_subframe = '0;
  logic [5:0] sym_slot = '0;
  logic [3:0] sym_symbol = '0;

  // drain requests and data
  logic drain_req_valid = 1'b0;
  logic drain_req_ready;
  logic [TAG_W-1:0] drain_req_tag = '0;
  logic [3:0] drain_req_stream = '0;
  logic [6:0] drain_req_prb = '0;
  logic [6:0] drain_req_count = 7'd1;
  logic drain_valid;
  logic [63:0] drain_data;
  logic drain_last;
  logic drain_err;
  logic drain_ecc_err;

  // reports
  logic rpt_valid;
  logic [1:0] rpt_kind;
  logic [TAG_W-1:0] rpt_tag;
  logic [3:0] rpt_stream;
  logic [NUM_GROUPS-1:0] rpt_groups;
  logic rpt_last;

  // register slave
  logic cfg_clk_out;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  fhrx dut (.*);

  // Control outputs, sampled on every falling edge of core_clk while
  // sampling is on. Responses count only while their valid is set.
  localparam int CONTROLS = 15;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "drain_req_ready", "drain_valid", "drain_last", "drain_err", "drain_ecc_err",
    "rpt_valid", "rpt_last", "s_axil_awready", "s_axil_wready", "s_axil_arready",
    "s_axil_bvalid", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp", "cfg_clk_out"};

  logic [CONTROLS-1:0] control_unknown;

  always_comb begin
    control_unknown = {
      $isunknown(cfg_clk_out),
      s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp),
      s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp),
      $isunknown(s_axil_rvalid),
      $isunknown(s_axil_bvalid),
      $isunknown(s_axil_arready),
      $isunknown(s_axil_wready),
      $isunknown(s_axil_awready),
      $isunknown(rpt_last),
      $isunknown(rpt_valid),
      $isunknown(drain_ecc_err),
      $isunknown(drain_err),
      $isunknown(drain_last),
      $isunknown(drain_valid),
      $isunknown(drain_req_ready)};
  end

  bit sampling = 1'b0;
  int sampled = 0;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int scan_unknown_count = 0;
  int scan_first_unknown = -1;

  initial begin
    for (int control = 0; control < CONTROLS; control++) begin
      first_unknown[control] = -1;
    end
  end

  always @(negedge core_clk) begin
    if (sampling) begin
      for (int control = 0; control < CONTROLS; control++) begin
        if (control_unknown[control]) begin
          if (unknown_count[control] == 0) begin
            first_unknown[control] = sampled;
          end
          unknown_count[control]++;
        end
      end
      if ($isunknown(scan_out)) begin
        if (scan_unknown_count == 0) begin
          scan_first_unknown = sampled;
        end
        scan_unknown_count++;
      end
      sampled++;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reset: the core side first, so that cfg_clk_out runs while the register
  // side is still held, then the register side and the MAC sides.
  task automatic apply_resets();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = '0;
    core_cycles(RESET_CYCLES);
    core_rst_n <= 1'b1;
    core_cycles(30);
    @(posedge cfg_clk_out);
    cfg_rst_n <= 1'b1;
    @(posedge rx_clk0);
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} <= '1;
  endtask

  // One AXI read, with the number of register cycles it took
  task automatic read_register(input int address, output logic [31:0] data, output logic [1:0] response,
                               output int waited);
    waited = 0;
    @(posedge cfg_clk_out);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= 16'(address);
    s_axil_rready <= 1'b1;
    do begin
      @(posedge cfg_clk_out);
      waited++;
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        s_axil_arvalid <= 1'b0;
      end
    end while (s_axil_rvalid !== 1'b1 && waited < ANSWER_LIMIT);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
    data = s_axil_rvalid === 1'b1 ? s_axil_rdata : 'x;
    response = s_axil_rvalid === 1'b1 ? s_axil_rresp : 'x;
  endtask

  // the core status, whose GRID_READY (bit 0) tells that the grid clear has run
  task automatic read_status();
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    read_register(REG_CORE_STATUS, data, response, waited);
    if (waited >= ANSWER_LIMIT) begin
      $error("the read of CORE_STATUS got no response in %0d register cycles", ANSWER_LIMIT);
    end else if (data[0] !== 1'b1 || response !== 2'b00) begin
      $error("the read of CORE_STATUS gave %h with response %b, GRID_READY clear", data, response);
    end else begin
      $display("read of CORE_STATUS: %h after %0d register cycles", data, waited);
    end
  endtask

  // Every partition's control, counters and flow table, which must read their
  // reset value of 0 with OKAY. Returns the number of reads that did not.
  task automatic read_partitions(output int wrong);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    int address;
    int reads = 0;
    wrong = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int word = 0; word < 10 + 2 * FLOW_ENTRIES; word++) begin
        // PORT_CONTROL, the nine counters, then the flow table
        address = 16'h1000 + 16'h400 * port + ((word < 10) ? ((word == 0) ? 0 : 16'h00C + 4 * word)
                                                           : 16'h200 + 4 * (word - 10));
        read_register(address, data, response, waited);
        reads++;
        if (response !== 2'b00 || data !== 32'd0) begin
          $error("read of %h after bring-up gave %h with response %b, expected 00000000 with OKAY",
                 address, data, response);
          wrong++;
        end
      end
    end
    $display("read of partition registers: %0d reads, %0d not at their reset value", reads, wrong);
  endtask

  // One drain request for a single group of an unwritten symbol
  task automatic drain_once();
    int waited = 0;
    int beats = 0;
    @(posedge core_clk);
    drain_req_valid <= 1'b1;
    do begin
      @(posedge core_clk);
      waited++;
    end while (drain_req_ready !== 1'b1 && waited < ANSWER_LIMIT);
    drain_req_valid <= 1'b0;
    if (drain_req_ready !== 1'b1) begin
      $error("the drain request was not taken in %0d cycles", ANSWER_LIMIT);
      return;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      beats += drain_valid === 1'b1;
    end while (!(drain_valid === 1'b1 && drain_last === 1'b1) && waited < ANSWER_LIMIT);
    if (drain_last !== 1'b1) begin
      $error("the drain gave no last beat in %0d cycles", ANSWER_LIMIT);
    end else begin
      $display("drain: %0d beats, last after %0d cycles, err %b, ecc_err %b", beats, waited, drain_err,
               drain_ecc_err);
    end
  endtask

  // Power-up state: the register side's two reset synchronizers show their
  // resets released, the divider and its synchronizer are at 0, and the slave holds
  // a captured write of 800869BB to port 1 FLOW_ENTRY 3. Every other flop
  // starts unknown. The resets fall just after time 0, as at power-up, so
  // that their asynchronous clears act.
  task automatic power_up_state();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = '1;
    dut.u_clocks.u_cfg_reset.meta_q = 1'b1;
    dut.u_clocks.u_cfg_reset.sync_q = 1'b1;
    dut.u_clocks.u_cfg_reset.hold_q = 1'b1;
    dut.u_clocks.u_cfg_reset.rst_sync_n = 1'b1;
    dut.u_regs.u_core_reset_sync.meta_q = 1'b1;
    dut.u_regs.u_core_reset_sync.sync_q = 1'b1;
    dut.u_regs.u_core_reset_sync.hold_q = 1'b1;
    dut.u_regs.u_core_reset_sync.rst_sync_n = 1'b1;
    dut.u_clocks.u_divider_reset.meta_q = 1'b0;
    dut.u_clocks.u_divider_reset.sync_q = 1'b0;
    dut.u_clocks.u_divider_reset.hold_q = 1'b0;
    dut.u_clocks.u_divider_reset.rst_sync_n = 1'b0;
    dut.u_clocks.divider_q = 1'b0;
    dut.u_regs.run_q = 1'b1;
    dut.u_regs.aw_full_q = 1'b1;
    dut.u_regs.w_full_q = 1'b1;
    dut.u_regs.ar_full_q = 1'b0;
    dut.u_regs.aw_addr_q = 14'(16'h1618 >> 2);
    dut.u_regs.w_data_q = 32'h800869BB;
    dut.u_regs.state_q = dut.u_regs.XFER_IDLE;
    dut.u_regs.request_toggle_q = 1'b0;
    #0.1;
  endtask

  initial begin
    automatic int failed = 0;
    automatic int wrong;

    power_up_state();
    apply_resets();
    core_cycles(4);
    sampling = 1'b1;
    core_cycles(CLEAR_CYCLES + 100);
    read_status();
    drain_once();
    while (sampled < SAMPLED_CYCLES) begin
      core_cycles(1);
    end
    sampling = 1'b0;
    read_partitions(wrong);
    failed += wrong != 0;

    for (int control = 0; control < CONTROLS; control++) begin
      if (unknown_count[control] != 0) begin
        $error("%s unknown in %0d of %0d cycles, first in cycle %0d of the window", CONTROL_NAMES[control],
               unknown_count[control], sampled, first_unknown[control]);
        failed++;
      end
    end
    if (scan_unknown_count != 0) begin
      $error("scan_out unknown in %0d of %0d cycles, first in cycle %0d of the window", scan_unknown_count,
             sampled, scan_first_unknown);
      failed++;
    end
    $display("%s %s: %0d control outputs and scan_out over %0d core cycles and the partitions' registers, %0d failed",
             $test$plusargs("random_start") ? "RANDOM START" : "FOUR STATE", failed ? "FAIL" : "PASS", CONTROLS,
             sampled, failed);
    $finish;
  end

endmodule
