/* Cells of the cone diff tests, with the pins and functions of their ASAP7 namesakes */
library (eco_cells) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B)"; }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (XOR2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * !B) + (!A * B)"; }
  }
  cell (AO21x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B)"; }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { clock : true; direction : input; }
    pin (D) { direction : input; }
  }
  cell (ICGx2_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N ";
    }
    pin (IQ) { direction : internal; internal_node : "IQ"; }
    pin (GCLK) { clock_gate_out_pin : true; direction : output; state_function : "CLK & IQ"; }
    pin (CLK) { clock_gate_clock_pin : true; direction : input; }
    pin (ENA) { clock_gate_enable_pin : true; direction : input; }
    pin (SE) { clock_gate_test_pin : true; direction : input; }
  }
}
