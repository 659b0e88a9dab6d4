// Small top with two partitions, as synthesis writes it
module top(clk, a, y);
  input clk;
  input [3:0] a;
  output [1:0] y;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  part u_part0 (
    .clk(clk),
    .a({ a[1], a[0] }),
    .y(_000001_)
  );
  part u_part1 (
    .clk(clk),
    .a(a[3:2]),
    .y(_000002_)
  );
  DFFHQNx1_ASAP7_75t_L \u_glue.pair_q$_DFF_P_  (
    .CLK(clk),
    .D(_000003_),
    .QN(y[0])
  );
  XOR2xp5_ASAP7_75t_R _000004_ (
    .A(_000001_),
    .B(_000002_),
    .Y(_000003_)
  );
  INVx1_ASAP7_75t_R _000005_ (
    .A(_000001_),
    .Y(y[1])
  );
endmodule
