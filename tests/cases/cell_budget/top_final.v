// Small top after layout
module top (clk, a, y);
  input clk;
  input [3:0] a;
  output [1:0] y;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire net1;
  wire net2;

  part u_part0 (.clk(clk), .a({a[1], a[0]}), .y(_000001_));
  part u_part1 (.clk(clk), .a({a[3], a[2]}), .y(_000002_));
  SDFHx1_ASAP7_75t_L \u_glue.pair_q$_DFF_P_  (.CLK(clk), .D(net1), .QN(net2), .SE(1'b0), .SI(1'b0));
  XOR2xp5_ASAP7_75t_R _000004_ (.A(_000001_), .B(_000002_), .Y(_000003_));
  INVx1_ASAP7_75t_R _000005_ (.A(_000001_), .Y(y[1]));
  HB2xp67_ASAP7_75t_R hold6 (.A(_000003_), .Y(net1));
  BUFx2_ASAP7_75t_R output7 (.A(net2), .Y(y[0]));
  BUFx2_ASAP7_75t_R skew_sram_clock_8 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R load_slew9 (.A(net2), .Y());
endmodule
