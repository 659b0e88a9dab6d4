// Small partition, as synthesis writes it
module part(clk, a, y);
  input clk;
  input [1:0] a;
  output y;
  wire _000001_;
  wire _000002_;
  wire _000005_;
  DFFHQNx1_ASAP7_75t_L \u_core.state_q$_DFF_P_  (
    .CLK(clk),
    .D(_000001_),
    .QN(_000002_)
  );
  AND2x2_ASAP7_75t_R _000003_ (
    .A(a[0]),
    .B(a[1]),
    .Y(_000001_)
  );
  BUFx2_ASAP7_75t_R _000004_ (
    .A(_000002_),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_L _000006_ (
    .L(_000005_)
  );
endmodule
