/* Base netlist of the cone diff tests */
module top(clk, scan_en, a, b, c, d, en, q_same, q_change, q_gated);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  input en;
  output q_same;
  output q_change;
  output q_gated;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  AND2x2_ASAP7_75t_R _10_ (
    .A(a),
    .B(b),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_L \same$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_2_),
    .Y(q_same)
  );
  XOR2x2_ASAP7_75t_R _12_ (
    .A(a),
    .B(c),
    .Y(_3_)
  );
  DFFHQNx1_ASAP7_75t_L \change$_DFF_P_  (
    .CLK(clk),
    .D(_3_),
    .QN(_4_)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_4_),
    .Y(q_change)
  );
  ICGx2_ASAP7_75t_R _20_ (
    .CLK(clk),
    .ENA(en),
    .GCLK(_5_),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \gated$_DFF_P_  (
    .CLK(_5_),
    .D(d),
    .QN(_6_)
  );
  INVx1_ASAP7_75t_R _14_ (
    .A(_6_),
    .Y(q_gated)
  );
endmodule
