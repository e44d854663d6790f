/* Patched netlist of the cone diff tests: same is rebuilt from other gates,
   change takes a new gated register, gated gets other names and an OR with 0 */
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
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _107_;
  wire _108_;
  wire _109_;
  wire _110_;
  wire _111_;
  wire _112_;
  wire _113_;
  wire _114_;
  NAND2x1_ASAP7_75t_R _200_ (
    .A(b),
    .B(a),
    .Y(_101_)
  );
  INVx1_ASAP7_75t_R _201_ (
    .A(_101_),
    .Y(_102_)
  );
  DFFHQNx1_ASAP7_75t_L \same$_DFF_P_  (
    .CLK(clk),
    .D(_102_),
    .QN(_103_)
  );
  INVx1_ASAP7_75t_R _202_ (
    .A(_103_),
    .Y(q_same)
  );
  ICGx2_ASAP7_75t_R _210_ (
    .CLK(clk),
    .ENA(b),
    .GCLK(_104_),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \fresh$_DFF_P_  (
    .CLK(_104_),
    .D(c),
    .QN(_105_)
  );
  INVx1_ASAP7_75t_R _203_ (
    .A(_105_),
    .Y(_106_)
  );
  XOR2x2_ASAP7_75t_R _204_ (
    .A(a),
    .B(_106_),
    .Y(_107_)
  );
  DFFHQNx1_ASAP7_75t_L \change$_DFF_P_  (
    .CLK(clk),
    .D(_107_),
    .QN(_108_)
  );
  INVx1_ASAP7_75t_R _205_ (
    .A(_108_),
    .Y(q_change)
  );
  BUFx2_ASAP7_75t_R _206_ (
    .A(en),
    .Y(_109_)
  );
  ICGx2_ASAP7_75t_R _211_ (
    .CLK(clk),
    .ENA(_109_),
    .GCLK(_110_),
    .SE(scan_en)
  );
  TIELOx1_ASAP7_75t_R _208_ (
    .L(_112_)
  );
  NOR2x1_ASAP7_75t_R _209_ (
    .A(_112_),
    .B(d),
    .Y(_114_)
  );
  INVx1_ASAP7_75t_R _212_ (
    .A(_114_),
    .Y(_113_)
  );
  DFFHQNx1_ASAP7_75t_L \gated$_SDFF_PP0_  (
    .CLK(_110_),
    .D(_113_),
    .QN(_111_)
  );
  INVx1_ASAP7_75t_R _207_ (
    .A(_111_),
    .Y(q_gated)
  );
endmodule
