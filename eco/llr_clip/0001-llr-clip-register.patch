diff --git a/rtl/det_axi_regs.sv b/rtl/det_axi_regs.sv
index c3ef072..ade6f9c 100644
--- a/rtl/det_axi_regs.sv
+++ b/rtl/det_axi_regs.sv
@@ -38,6 +38,7 @@ module det_axi_regs #(
   output logic        ctrl_en,
   output logic [1:0]  ctrl_lane,
   output logic [3:0]  ctrl_set,
+  output logic [4:0]  clip_level,
   output logic        flush_pulse,
   output logic        w1c_pulse,
   output logic [4:0]  w1c_mask,
@@ -156,7 +157,7 @@ module det_axi_regs #(
   logic pred_write_ok;
 
   assign is_pred = addr_q[9:8] == 2'b01;
-  assign is_listed = is_pred || addr_q <= 10'd5;
+  assign is_listed = is_pred || addr_q <= 10'd6;
   assign pred_write_ok = is_pred && &wstrb_q;
 
   always_ff @(posedge aclk) begin
@@ -226,6 +227,7 @@ module det_axi_regs #(
       10'd3: read_mux = {19'd0, core_errors, 6'd0, core_busy, core_reset};
       10'd4: read_mux = {16'd0, drop_count};
       10'd5: read_mux = {16'd0, sector_count};
+      10'd6: read_mux = {27'd0, clip_level};
       default: read_mux = '0;
     endcase
   end
@@ -264,6 +266,7 @@ module det_axi_regs #(
       ctrl_en <= 1'b0;
       ctrl_lane <= '0;
       ctrl_set <= '0;
+      clip_level <= '0;
       flush_pulse <= 1'b0;
       w1c_pulse <= 1'b0;
     end else begin
@@ -283,6 +286,8 @@ module det_axi_regs #(
         w1c_pulse <= 1'b1;
         w1c_mask <= wdata_q[12:8];
       end
+      if (state == WRITE_ACCEPT && addr_q == 10'd6 && wstrb_q[0])
+        clip_level <= wdata_q[4:0];
     end
   end
 
diff --git a/rtl/det_llr.sv b/rtl/det_llr.sv
index abc16aa..243e111 100644
--- a/rtl/det_llr.sv
+++ b/rtl/det_llr.sv
@@ -3,18 +3,22 @@
 // sums M(g) straight from the inputs, which must come from registers. The
 // next two stages take the minimum of each quadrant of branches with the same
 // (b0, b1). Each track's minimum for a bit value is the smaller of two
-// quadrant minima, and the last stage forms L - la from them and saturates.
+// quadrant minima, and the last stage forms L - la from them, saturates it and
+// clips it to the window's level, read from clip_level at the window's first
+// LLR and held for the rest of the window.
 module det_llr
   import det_pkg::*;
 (
   input  logic                   clk,
   input  logic                   rst,
   input  logic                   in_valid,
+  input  logic                   in_first,
   input  logic [METRICS_W-1:0]   alpha,
   input  logic [GAMMA_W-1:0]     gamma,
   input  logic [METRICS_W-1:0]   beta,
   input  logic signed [LA_W-1:0] la0,
   input  logic signed [LA_W-1:0] la1,
+  input  logic [LE_W-2:0]        clip_level,
   output logic                   out_valid,
   output logic signed [LE_W-1:0] le0,
   output logic signed [LE_W-1:0] le1
@@ -55,6 +59,21 @@ module det_llr
     end
   end
 
+  // Window-first pipeline
+  // No reset: a flag that reaches the output stage without valid only loads
+  // the held level, and the next window's first LLR loads it again.
+  logic first_1;
+  logic first_2;
+  logic first_3;
+  logic first_4;
+
+  always_ff @(posedge clk) begin
+    first_1 <= in_first;
+    first_2 <= first_1;
+    first_3 <= first_2;
+    first_4 <= first_3;
+  end
+
   // Prior pipeline
   logic signed [LA_W-1:0] la_1 [TRACKS];
   logic signed [LA_W-1:0] la_2 [TRACKS];
@@ -125,24 +144,71 @@ module det_llr
     min_4[1][1] <= smaller(quadrant_min_3[2], quadrant_min_3[3]);
   end
 
-  // Stage 5: extrinsic L - la, saturated
+  // Stage 5: extrinsic L - la, saturated and clipped
   localparam logic signed [LLR_W-1:0] LE_MAX = LLR_W'((1 << (LE_W - 1)) - 1);
   localparam logic signed [LLR_W-1:0] LE_MIN = -LLR_W'(1 << (LE_W - 1));
 
   logic signed [LE_W-1:0] le_next [TRACKS];
 
+  // Clip level
+  // The window's first LLR reads the AXI register directly, on a one-cycle
+  // path from aclk, so that a write up to the edge before it still applies.
+  logic [LE_W-2:0] held_level;
+  logic [LE_W-2:0] bound;
+  logic clip_on;
+  logic signed [LE_W-1:0] positive_bound;
+  logic signed [LE_W-1:0] negative_bound;
+
+  always_ff @(posedge clk) begin
+    if (first_4)
+      held_level <= clip_level;
+  end
+
+  assign bound = first_4 ? clip_level : held_level;
+  assign clip_on = bound != '0;
+  assign positive_bound = signed'({1'b0, bound});
+  assign negative_bound = -positive_bound;
+
   for (genvar t = 0; t < TRACKS; t++) begin : g_extrinsic
     logic signed [LLR_W-1:0] extrinsic;
+    logic signed [LE_W-1:0] saturated;
+    logic signed [LA_W:0] upper;
+    logic signed [LA_W:0] lower;
+    logic signed [LLR_W-1:0] above_margin;
+    logic signed [LLR_W-1:0] below_margin;
+    logic above;
+    logic below;
 
     assign extrinsic = LLR_W'(min_4[t][1]) - LLR_W'(min_4[t][0]) - LLR_W'(la_4[t]);
 
     always_comb begin
       if (extrinsic > LE_MAX)
-        le_next[t] = LE_W'(LE_MAX);
+        saturated = LE_W'(LE_MAX);
       else if (extrinsic < LE_MIN)
-        le_next[t] = LE_W'(LE_MIN);
+        saturated = LE_W'(LE_MIN);
+      else
+        saturated = LE_W'(extrinsic);
+    end
+
+    // The compares take L = M1 - M0 against la + bound + 1 and la - bound,
+    // which come from registers, so they run beside the subtraction rather
+    // than after its carry. L - la > bound and L - la < -bound are their signs.
+    // The bound is widened from its own 5 bits: Verilator 5.046 sign-extends
+    // a 6-bit positive_bound from bit 4 where it inlines these compares.
+    assign upper = (LA_W+1)'(la_4[t]) + signed'((LA_W+1)'(bound)) + (LA_W+1)'(1);
+    assign lower = (LA_W+1)'(la_4[t]) - signed'((LA_W+1)'(bound));
+    assign above_margin = LLR_W'(min_4[t][1]) - LLR_W'(min_4[t][0]) - LLR_W'(upper);
+    assign below_margin = LLR_W'(min_4[t][1]) - LLR_W'(min_4[t][0]) - LLR_W'(lower);
+    assign above = clip_on && !above_margin[LLR_W-1];
+    assign below = clip_on && below_margin[LLR_W-1];
+
+    always_comb begin
+      if (above)
+        le_next[t] = positive_bound;
+      else if (below)
+        le_next[t] = negative_bound;
       else
-        le_next[t] = LE_W'(extrinsic);
+        le_next[t] = saturated;
     end
   end
 
diff --git a/rtl/moorhen_det.sv b/rtl/moorhen_det.sv
index 7c55a8f..f77514f 100644
--- a/rtl/moorhen_det.sv
+++ b/rtl/moorhen_det.sv
@@ -68,6 +68,7 @@ module moorhen_det
   logic        ctrl_en;
   logic [1:0]  ctrl_lane;
   logic [3:0]  ctrl_set;
+  logic [4:0]  clip_level;
   logic        core_busy;
   logic [4:0]  core_errors;
   logic [15:0] drop_count;
@@ -131,6 +132,7 @@ module moorhen_det
     .ctrl_en        (ctrl_en),
     .ctrl_lane      (ctrl_lane),
     .ctrl_set       (ctrl_set),
+    .clip_level     (clip_level),
     .flush_pulse    (flush_pulse),
     .w1c_pulse      (w1c_pulse),
     .w1c_mask       (w1c_mask),
@@ -578,15 +580,25 @@ module moorhen_det
     .metrics      (bwd_metrics)
   );
 
+  // The ACS takes its start metrics at the bwd_init edge, so step n - 1 of
+  // the window enters the LLR unit one edge later.
+  logic llr_first;
+
+  always_ff @(posedge bwd_clk) begin
+    llr_first <= bwd_init;
+  end
+
   det_llr u_llr (
     .clk       (bwd_clk),
     .rst       (unit_rst),
     .in_valid  (bwd_gamma_valid),
+    .in_first  (llr_first),
     .alpha     (llr_alpha),
     .gamma     (bwd_gamma),
     .beta      (bwd_metrics),
     .la0       (llr_la0),
     .la1       (llr_la1),
+    .clip_level (clip_level),
     .out_valid (llr_valid),
     .le0       (llr_le0),
     .le1       (llr_le1)
