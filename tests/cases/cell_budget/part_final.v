// Small partition after layout: the buffer and the tie replaced, a scan flop,
// one cell of each class that the layout adds
module part (clk, a, y);
  input clk;
  input [1:0] a;
  output y;
  wire _000001_;
  wire _000002_;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire clknet_0_clk;

  SDFHx1_ASAP7_75t_L \u_core.state_q$_DFF_P_  (.CLK(clknet_0_clk), .D(net3), .QN(_000002_), .SE(net4), .SI(net4));
  AND2x2_ASAP7_75t_R _000003_ (.A(net1), .B(a[1]), .Y(_000001_));
  HB1xp67_ASAP7_75t_R hold1 (.A(_000001_), .Y(net3));
  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx2_ASAP7_75t_R input1 (.A(a[0]), .Y(net1));
  INVx1_ASAP7_75t_R rebuffer2 (.A(_000002_), .Y(net2));
  INVx1_ASAP7_75t_R rebuffer3 (.A(net2), .Y(y));
  TIELOx1_ASAP7_75t_L \u_core.state_q$_DFF_P__4  (.L(net4));
endmodule
