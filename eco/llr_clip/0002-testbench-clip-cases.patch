Testbench cases of LLR_CLIP: the register in the axi run, levels 1 and 31 in the highsnr run, and a clipped pass with timed writes in the random run

diff --git a/tb/moorhen_det_tb_base.svh b/tb/moorhen_det_tb_base.svh
index 07da346..e970e32 100644
--- a/tb/moorhen_det_tb_base.svh
+++ b/tb/moorhen_det_tb_base.svh
@@ -21,6 +21,7 @@ localparam logic [11:0] ADDR_CTRL         = 12'h008;
 localparam logic [11:0] ADDR_STATUS       = 12'h00C;
 localparam logic [11:0] ADDR_DROP_COUNT   = 12'h010;
 localparam logic [11:0] ADDR_SECTOR_COUNT = 12'h014;
+localparam logic [11:0] ADDR_LLR_CLIP     = 12'h018;
 localparam logic [11:0] ADDR_PRED         = 12'h400;
 localparam logic [31:0] ID_VALUE          = 32'h4D44_5431;
 localparam logic [1:0]  OKAY   = 2'd0;
@@ -108,6 +109,8 @@ function automatic void finish_run();
                    write_latency, register_read_latency));
   $display("AXI latencies in aclk edges: write %0d, register read %0d, PRED read %0d",
            write_latency, register_read_latency, pred_read_latency);
+  $display("LLR_CLIP: %0d windows clipped, %0d level changes in mid-window, %0d just before a first LLR, %0d at or just after one",
+           clipped_windows, mid_window_changes, boundary_before, boundary_after);
   $display("FIGURE cycles %0d", cycle);
   $display("%s: %0d failures", test_name, failures);
   if (failures == 0) $display("BENCH PASS");
@@ -121,6 +124,7 @@ endfunction
 
 // Test vectors
 int          record_set [$];
+int          record_level [$];
 int          record_length [$];
 int          record_step_base [$];
 int          record_expect_base [$];
@@ -184,6 +188,7 @@ function automatic int load_case_now(string name);
       finish_run();
     end
     record_set.push_back(int'(case_words[position][27:24]));
+    record_level.push_back(int'(case_words[position][20:16]));
     record_length.push_back(length);
     step_base = step_store.size();
     expect_base = expect_store.size();
@@ -294,6 +299,7 @@ typedef struct packed {
   logic [5:0]  le1;
   logic        known;
   logic        may_miss;
+  logic        window_first;
 } llr_expect_t;
 
 llr_expect_t llr_expected [longint];
@@ -316,6 +322,7 @@ function automatic void expect_sector(int id);
     entry.sector = id;
     entry.step = k;
     entry.known = (k < sector_known[id]);
+    entry.window_first = (k % WINDOW_STEPS == window_length - 1);
     if (entry.known) begin
       word = expect_store[record_expect_base[sector_value_record[id]] + k];
       entry.le0 = word[5:0];
@@ -344,9 +351,71 @@ function automatic void cut_outputs(longint lo, longint hi);
   foreach (gone[i]) llr_expected.delete(gone[i]);
 endfunction
 
+// LLR_CLIP as the testbench expects it. LEVEL changes at the aclk edge that
+// raises bvalid of a write, and at an aclk edge with s_axi_aresetn low. A
+// window is clipped at the value from before the edge of its first LLR.
+logic [4:0]  clip_level;
+logic [4:0]  clip_level_before;
+logic [4:0]  clip_level_replaced;
+logic [4:0]  window_level;
+longint      clip_change_edge;
+longint      window_first_edge;
+longint      window_last_edge;
+bit          clip_write_open;
+logic [31:0] clip_write_data;
+logic [3:0]  clip_write_strobe;
+int          clipped_windows;
+int          mid_window_changes;
+int          boundary_before;
+int          boundary_after;
+int          boundary_offsets [8];
+
+function automatic logic [5:0] clip_llr(logic [5:0] value, logic [4:0] level);
+  int limit;
+  int clipped;
+  if (level == 0) return value;
+  limit = int'(level);
+  clipped = int'($signed(value));
+  if (clipped > limit) clipped = limit;
+  if (clipped < -limit) clipped = -limit;
+  return 6'(clipped);
+endfunction
+
+function automatic void clip_level_change(logic [4:0] level);
+  if (cycle > window_first_edge && cycle < window_last_edge && level != window_level) mid_window_changes++;
+  if (cycle == window_first_edge + 1 && level != window_level) boundary_after++;
+  if (cycle > window_first_edge && cycle <= window_first_edge + 3 && level != clip_level)
+    boundary_offsets[cycle - window_first_edge + 4]++;
+  clip_level_replaced = clip_level;
+  clip_level = level;
+  clip_change_edge = cycle;
+endfunction
+
+// A change one or two edges ahead of the first LLR must reach the window,
+// and one at that edge must not.
+function automatic void window_begins(llr_expect_t entry, int id);
+  int level;
+  window_level = clip_level_before;
+  window_first_edge = cycle;
+  window_last_edge = cycle + entry.step % WINDOW_STEPS;
+  if (window_level != 0) clipped_windows++;
+  if (clip_change_edge == cycle && clip_level != window_level) boundary_after++;
+  if (cycle - clip_change_edge <= 2 && clip_change_edge < cycle && window_level != clip_level_replaced)
+    boundary_before++;
+  if (cycle - clip_change_edge <= 4 && clip_change_edge <= cycle && clip_level != clip_level_replaced)
+    boundary_offsets[clip_change_edge - cycle + 4]++;
+  if (!entry.known || sector_mode[id] == MODE_NONE) return;
+  level = record_level[sector_value_record[id]];
+  if (level != 0 && level != int'(window_level))
+    fail($sformatf("testbench: sector %0d window of step %0d runs at clip level %0d, its vectors at %0d",
+                   id, entry.step, window_level, level));
+endfunction
+
 function automatic void check_llr();
   llr_expect_t entry;
   int          id;
+  logic [5:0]  expected0;
+  logic [5:0]  expected1;
 
   if (!llr_checks_on) return;
   if (!llr_valid && (llr_le0 != 0 || llr_le1 != 0))
@@ -360,6 +429,7 @@ function automatic void check_llr();
   entry = llr_expected[cycle];
   llr_expected.delete(cycle);
   id = int'(entry.sector);
+  if (entry.window_first) window_begins(entry, id);
   if (sector_decided[id] == UNDECIDED) begin
     sector_decided[id] = llr_valid ? DECODED : SKIPPED;
     note($sformatf("sector %0d %s", id, llr_valid ? "is decoded" : "gives no output"));
@@ -382,9 +452,12 @@ function automatic void check_llr();
   if (sector_pairs[id] == 0) sector_first_llr[id] = cycle;
   sector_last_llr[id] = cycle;
   sector_pairs[id]++;
-  if (entry.known && (llr_le0 != entry.le0 || llr_le1 != entry.le1))
-    fail($sformatf("sector %0d step %0d: LLR %0d/%0d, expected %0d/%0d", id, entry.step,
-                   $signed(llr_le0), $signed(llr_le1), $signed(entry.le0), $signed(entry.le1)));
+  expected0 = clip_llr(entry.le0, window_level);
+  expected1 = clip_llr(entry.le1, window_level);
+  if (entry.known && (llr_le0 != expected0 || llr_le1 != expected1))
+    fail($sformatf("sector %0d step %0d: LLR %0d/%0d, expected %0d/%0d%s", id, entry.step,
+                   $signed(llr_le0), $signed(llr_le1), $signed(expected0), $signed(expected1),
+                   window_level == 0 ? "" : $sformatf(" at clip level %0d", window_level)));
 endfunction
 
 // Lanes
@@ -631,6 +704,8 @@ function automatic void monitor_axi();
       fail("AXI handshake output high during s_axi_aresetn");
     writes_pending = 0;
     reads_pending = 0;
+    clip_write_open = 0;
+    if (clip_level != 0) clip_level_change(0);
   end else begin
     aw_handshake = s_axi_awvalid && s_axi_wvalid && previous_awready && previous_wready;
     ar_handshake = s_axi_arvalid && previous_arready;
@@ -642,6 +717,9 @@ function automatic void monitor_axi();
       aw_count++;
       aw_edge = cycle;
       writes_pending++;
+      clip_write_open = (s_axi_awaddr[11:2] == ADDR_LLR_CLIP[11:2]);
+      clip_write_data = s_axi_wdata;
+      clip_write_strobe = s_axi_wstrb;
       if (s_axi_awaddr[11:2] == ADDR_CTRL[11:2] && s_axi_wstrb[2] && s_axi_wdata[16])
         cut_outputs(cycle + 1, cycle + FLUSH_REACH);
     end
@@ -685,7 +763,11 @@ function automatic void monitor_axi();
       fail("read response changed before rready");
     if (s_axi_bvalid && (!previous_bvalid || b_handshake)) begin
       if (writes_pending <= 0) fail("bvalid without an accepted write");
-      else write_latency = learn_latency(write_latency, int'((cycle - aw_edge) / 2), "write response");
+      else begin
+        write_latency = learn_latency(write_latency, int'((cycle - aw_edge) / 2), "write response");
+        if (clip_write_open && clip_write_strobe[0]) clip_level_change(clip_write_data[4:0]);
+        clip_write_open = 0;
+      end
     end
     if (s_axi_rvalid && (!previous_rvalid || r_handshake)) begin
       if (reads_pending <= 0) fail("rvalid without an accepted read");
@@ -714,6 +796,7 @@ always @(negedge clk) begin
       finish_run();
     end
     check_lanes();
+    clip_level_before = clip_level;
     if (aclk_tick) monitor_axi();
     check_llr();
     drive_lanes();
@@ -875,8 +958,18 @@ initial begin : axi_master
   end
 end
 
+// The random run writes LLR_CLIP from a process of its own, so a caller
+// holds the master until its transfer is done.
+bit axi_claimed;
+
+task automatic axi_claim();
+  while (axi_claimed) @(tick);
+  axi_claimed = 1;
+endtask
+
 task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input logic [1:0] expected = OKAY, input int bready_delay = 0);
+  axi_claim();
   request_kind = AXI_WRITE;
   request_address = address;
   request_data = data;
@@ -884,6 +977,7 @@ task automatic axi_write(input logic [11:0] address, input logic [31:0] data, in
   request_delay = bready_delay;
   axi_requests++;
   wait (axi_served == axi_requests);
+  axi_claimed = 0;
   if (reply_response != expected)
     fail($sformatf("write of %h to %h strobe %b: response %0d, expected %0d", data, address, strobe,
                    reply_response, expected));
@@ -892,6 +986,7 @@ endtask
 task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = OKAY,
                           input string what = "");
+  axi_claim();
   request_kind = AXI_READ_CHECK;
   request_address = address;
   request_expected = expected;
@@ -900,15 +995,18 @@ task automatic read_check(input logic [11:0] address, input logic [31:0] expecte
   request_label = what;
   axi_requests++;
   wait (axi_served == axi_requests);
+  axi_claimed = 0;
 endtask
 
 // STATUS, DROP_COUNT and SECTOR_COUNT against the model
 task automatic check_core_registers(bit drained, string where);
+  axi_claim();
   request_kind = AXI_CHECK_CORE;
   request_mask = 32'(drained);
   request_label = where;
   axi_requests++;
   wait (axi_served == axi_requests);
+  axi_claimed = 0;
 endtask
 
 // Hands over a transfer and returns at once, so that a reset can meet it
@@ -928,6 +1026,7 @@ endtask
 
 task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         input int rready_delay = 0, input bit immediate = 0);
+  axi_claim();
   request_kind = AXI_READ;
   request_address = address;
   request_delay = rready_delay;
@@ -936,6 +1035,7 @@ task automatic axi_read(input logic [11:0] address, output logic [31:0] data, ou
   wait (axi_served == axi_requests);
   data = reply_data;
   response = reply_response;
+  axi_claimed = 0;
 endtask
 
 
@@ -1298,6 +1398,22 @@ task automatic initialize();
   request_label = "";
   reply_data = '0;
   reply_response = '0;
+  axi_claimed = 0;
+  clip_level = '0;
+  clip_level_before = '0;
+  clip_level_replaced = '0;
+  window_level = '0;
+  clip_change_edge = -1000;
+  window_first_edge = -1000;
+  window_last_edge = -1000;
+  clip_write_open = 0;
+  clip_write_data = '0;
+  clip_write_strobe = '0;
+  clipped_windows = 0;
+  mid_window_changes = 0;
+  boundary_before = 0;
+  boundary_after = 0;
+  boundary_offsets = '{default: 0};
   utility_calls = 0;
   utility_served = 0;
   utility_operation = 0;
diff --git a/tb/moorhen_det_tb_tests.svh b/tb/moorhen_det_tb_tests.svh
index 3b9c82a..8ba1d77 100644
--- a/tb/moorhen_det_tb_tests.svh
+++ b/tb/moorhen_det_tb_tests.svh
@@ -1396,7 +1396,7 @@ endtask
 
 task automatic run_axi();
   logic [11:0] read_only [4] = '{ADDR_ID, ADDR_CONFIG, ADDR_DROP_COUNT, ADDR_SECTOR_COUNT};
-  logic [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h800, 12'h804, 12'hBFC, 12'hFFC};
+  logic [11:0] unmapped [9] = '{12'h024, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h800, 12'h804, 12'hBFC, 12'hFFC};
   logic [3:0]  partial [8] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1110, 4'b1011};
   int          indices [4] = '{0, 1, 128, 255};
   logic [31:0] config_word;
@@ -1422,6 +1422,7 @@ task automatic run_axi();
   config_word = {19'd0, 5'd16, 3'd0, 5'(nctx)};
   read_check(ADDR_CONFIG, config_word, 32'hFFFF_FFFF, OKAY, "at reset");
   read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "at reset");
+  read_check(ADDR_LLR_CLIP, 32'd0, 32'hFFFF_FFFF, OKAY, "at reset");
   check_core_registers(1, "at reset");
   read_check(ADDR_ID | 12'h003, ID_VALUE, 32'hFFFF_FFFF, OKAY, "with address bits 1:0 set");
   read_check(ADDR_CONFIG | 12'h002, config_word, 32'hFFFF_FFFF, OKAY, "with address bits 1:0 set");
@@ -1588,6 +1589,68 @@ task automatic run_axi();
   end
   wait_drained();
   check_core_registers(1, "after the BUSY timing");
+
+  llr_clip_register(lane, noisy);
+endtask
+
+// LLR_CLIP: LEVEL in byte 0, its resets, and the level that sectors see
+// after each reset
+task automatic llr_clip_register(int lane, int noisy);
+  logic [3:0]  partial [8] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1110, 4'b1011};
+  logic [31:0] value;
+  int          id;
+
+  axi_write(ADDR_LLR_CLIP, 32'h0000_0015, 4'b1111);
+  read_check(ADDR_LLR_CLIP, 32'h0000_0015, 32'hFFFF_FFFF, OKAY, "after a write");
+  axi_write(ADDR_LLR_CLIP, 32'hFFFF_FFFF, 4'b1111);
+  read_check(ADDR_LLR_CLIP, 32'h0000_001F, 32'hFFFF_FFFF, OKAY, "after a write of ones");
+  axi_write(ADDR_LLR_CLIP, 32'hFFFF_FFE4, 4'b0001);
+  read_check(ADDR_LLR_CLIP, 32'h0000_0004, 32'hFFFF_FFFF, OKAY, "after a byte 0 write");
+  value = 32'h0000_0004;
+  foreach (partial[j]) begin
+    axi_write(ADDR_LLR_CLIP, ~value, partial[j]);
+    if (partial[j][0]) value = {27'd0, ~value[4:0]};
+    read_check(ADDR_LLR_CLIP, value, 32'hFFFF_FFFF, OKAY, $sformatf("after a write with strobe %b", partial[j]));
+  end
+  axi_write(ADDR_LLR_CLIP | 12'h003, 32'h0000_0011, 4'b1111);
+  read_check(ADDR_LLR_CLIP | 12'h001, 32'h0000_0011, 32'hFFFF_FFFF, OKAY, "with address bits 1:0 set");
+  read_check(ADDR_CTRL, ctrl_value(), 32'hFFFF_FFFF, OKAY, "after LLR_CLIP writes");
+  check_core_registers(1, "after LLR_CLIP writes");
+
+  // rst_n keeps LEVEL, and a write during rst_n takes effect
+  axi_write(ADDR_LLR_CLIP, 32'h0000_0009, 4'b1111);
+  core_reset_pulse(8);
+  read_check(ADDR_LLR_CLIP, 32'h0000_0009, 32'hFFFF_FFFF, OKAY, "after rst_n");
+  send_record(lane, noisy, 1, id);
+  wait_drained();
+  check_core_registers(1, "after a sector clipped at 9");
+  rst_n = 1'b0;
+  cut_outputs(cycle + 1, cycle + 2);
+  wait_cycles(2);
+  axi_write(ADDR_LLR_CLIP, 32'h0000_0006, 4'b0001);
+  read_check(ADDR_LLR_CLIP, 32'h0000_0006, 32'hFFFF_FFFF, OKAY, "after a write during rst_n");
+  wait_cycles(8);
+  rst_n = 1'b1;
+  core_reset_effects();
+  read_check(ADDR_LLR_CLIP, 32'h0000_0006, 32'hFFFF_FFFF, OKAY, "after rst_n with a write during it");
+  send_record(lane, noisy, 1, id);
+  wait_drained();
+  check_core_registers(1, "after a sector clipped at 6");
+
+  // s_axi_aresetn clears LEVEL. The first window left before the reset and
+  // keeps level 5, and the second runs at 0.
+  axi_write(ADDR_LLR_CLIP, 32'h0000_0005, 4'b1111);
+  send_record(lane, noisy, 1, id);
+  wait_until(sector_t0[id] + LLR_DELAY + 20);
+  axi_reset_pulse(4);
+  read_check(ADDR_LLR_CLIP, 32'd0, 32'hFFFF_FFFF, OKAY, "after s_axi_aresetn");
+  ctrl_write(1, lane, record_set[noisy]);
+  wait_drained();
+  check_core_registers(1, "after s_axi_aresetn during a clipped window");
+  send_record(lane, noisy, 1, id);
+  wait_drained();
+  check_core_registers(1, "at the end");
+  if (clipped_windows < 5) fail($sformatf("only %0d windows ran with a clip level", clipped_windows));
 endtask
 
 // High SNR vectors
@@ -1596,6 +1659,9 @@ task automatic run_highsnr();
   int first;
   int count;
   int id;
+  int clip_first;
+  int clip_count;
+  int record;
 
   start_run(16);
   load_case("highsnr", first);
@@ -1607,8 +1673,62 @@ task automatic run_highsnr();
   for (int r = first; r < first + count; r++) send_record(lane, r, $urandom_range(40, 1), id);
   wait_drained();
   check_core_registers(1, "after the high-SNR sectors");
+
+  // The same sectors at levels 1 and 31. Each level is written in the last
+  // window of the sector ahead, after that window's first LLR.
+  load_case("highsnr_clip", clip_first);
+  clip_count = case_count["highsnr_clip"];
+  compare_clip_vectors(first, count, clip_first, clip_count);
+  id = 0;
+  for (int i = 0; i <= clip_count; i++) begin
+    record = (i < clip_count) ? clip_first + i : first;
+    if (id != 0) wait_until(last_first_llr(id) + $urandom_range(30, 1));
+    axi_write(ADDR_LLR_CLIP, 32'(record_level[record]), 4'b0001);
+    send_record(lane, record, $urandom_range(40, 1), id);
+  end
+  wait_drained();
+  check_core_registers(1, "after the clipped high-SNR sectors");
+  if (clipped_windows != 5 * clip_count)
+    fail($sformatf("%0d windows ran with a clip level, expected %0d", clipped_windows, 5 * clip_count));
 endtask
 
+// Edge of the first LLR of a sector's last window
+function automatic longint last_first_llr(int id);
+  return sector_t0[id] + ((sector_length[id] - 1) / WINDOW_STEPS) * WINDOW_STEPS + LLR_DELAY;
+endfunction
+
+// The clipped vectors must be the testbench's own clip of the plain ones,
+// and level 31 must meet LLRs of -32.
+function automatic void compare_clip_vectors(int first, int count, int clip_first, int clip_count);
+  int          plain;
+  int          level;
+  int          minus_32;
+  logic [31:0] word;
+  logic [31:0] clipped;
+
+  minus_32 = 0;
+  for (int r = clip_first; r < clip_first + clip_count; r++) begin
+    plain = first + (r - clip_first) % count;
+    level = record_level[r];
+    if (level == 0 || record_length[r] != record_length[plain] || record_set[r] != record_set[plain]) begin
+      fail($sformatf("highsnr_clip sector %0d is not sector %0d of highsnr at a clip level", r - clip_first,
+                     plain - first));
+      continue;
+    end
+    for (int k = 0; k < record_length[r]; k++) begin
+      word = expect_store[record_expect_base[plain] + k];
+      clipped = expect_store[record_expect_base[r] + k];
+      if (record_step(r, k) != record_step(plain, k)
+          || clipped[5:0] != clip_llr(word[5:0], 5'(level)) || clipped[13:8] != clip_llr(word[13:8], 5'(level)))
+        fail($sformatf("highsnr_clip sector %0d step %0d is not its highsnr step clipped at %0d",
+                       r - clip_first, k, level));
+      if (level == 31) minus_32 += int'(word[5:0] == 6'h20) + int'(word[13:8] == 6'h20);
+    end
+  end
+  note($sformatf("highsnr_clip: %0d LLRs of -32 to leave as -31", minus_32));
+  if (minus_32 == 0) fail("highsnr_clip has no LLR of -32 at level 31");
+endfunction
+
 // Random vectors on random lanes, with random register reads
 task automatic random_read();
   logic [31:0] data;
@@ -1674,6 +1794,102 @@ task automatic run_random();
   noisy_passes(lane, records, shortest_record(first, count));
   wait_drained();
   check_core_registers(1, "after the noisy sectors");
+
+  random_clip_pass(lane, first, count);
+endtask
+
+// LLR_CLIP writes planned at an edge of effect, served by clip_writer
+localparam int CLIP_SECTOR   = 0;
+localparam int CLIP_CHANGE   = 1;
+localparam int CLIP_WRITE_LEAD = 4;
+
+// Boundary writes at t(w) + 208 to t(w) + 214. Rounded up to an aclk edge,
+// 210 lands just before the first LLR and 212 at or just after it for either
+// parity of t(w), so these two lead the order and every seed meets both.
+localparam int BOUNDARY_OFFSETS [7] = '{-2, 0, -4, -1, 1, -3, 2};
+
+longint clip_plan_edge [$];
+int     clip_plan_kind [$];
+int     clip_hits;
+int     clip_misses;
+
+function automatic longint aclk_edge_at_or_after(longint clock_edge);
+  return clock_edge | 1;
+endfunction
+
+function automatic void plan_clip_write(longint clock_edge, int kind);
+  int position;
+  clock_edge = aclk_edge_at_or_after(clock_edge);
+  position = 0;
+  while (position < clip_plan_edge.size() && clip_plan_edge[position] <= clock_edge) position++;
+  clip_plan_edge.insert(position, clock_edge);
+  clip_plan_kind.insert(position, kind);
+endfunction
+
+// A change picks a level far from the present one, so that the LLRs of a
+// window show which of the two it took.
+function automatic logic [4:0] next_clip_level(int kind);
+  if (kind == CLIP_SECTOR) return 5'($urandom_range(31, 0));
+  if (clip_level == 0 || clip_level >= 8) return 5'($urandom_range(4, 1));
+  if ($urandom_range(1, 0)) return 5'd0;
+  return 5'($urandom_range(31, 16));
+endfunction
+
+// A write issued right after aclk edge A takes effect at A + 4 when the
+// slave is idle. A set load can hold it longer, which the scoreboard follows.
+initial begin : clip_writer
+  longint target;
+  @(tick);
+  forever begin
+    wait (clip_plan_edge.size() != 0);
+    target = clip_plan_edge[0];
+    while (cycle < target - CLIP_WRITE_LEAD && clip_plan_edge[0] == target) @(tick);
+    if (clip_plan_edge[0] != target) continue;
+    void'(clip_plan_edge.pop_front());
+    axi_write(ADDR_LLR_CLIP, 32'(next_clip_level(clip_plan_kind.pop_front())), 4'b0001);
+    if (clip_change_edge == target) clip_hits++;
+    else clip_misses++;
+  end
+end
+
+// Random sectors again, each with a level of its own written ahead of its
+// first LLR, changes in mid-window and changes next to a window's first LLR
+task automatic random_clip_pass(int lane, int first, int count);
+  int     id;
+  int     windows;
+  int     length;
+  int     window;
+  longint first_llr;
+  string  offsets;
+
+  clip_hits = 0;
+  clip_misses = 0;
+  for (int r = first; r < first + count; r++) begin
+    send_record(lane, r, $urandom_range(200, 1), id);
+    length = record_length[r];
+    windows = (length + WINDOW_STEPS - 1) / WINDOW_STEPS;
+    plan_clip_write(sector_t0[id] + LLR_DELAY - $urandom_range(60, 12), CLIP_SECTOR);
+    for (int w = 0; w < windows; w++) begin
+      first_llr = sector_t0[id] + w * WINDOW_STEPS + LLR_DELAY;
+      if (length - w * WINDOW_STEPS >= 24 && $urandom_range(1, 0))
+        plan_clip_write(first_llr + $urandom_range(16, 6), CLIP_CHANGE);
+    end
+
+    window = $urandom_range(windows - 1, 0);
+    first_llr = sector_t0[id] + window * WINDOW_STEPS + LLR_DELAY;
+    plan_clip_write(first_llr + BOUNDARY_OFFSETS[(r - first) % 7], CLIP_CHANGE);
+    while (lane_queue[lane].size() > 40) @(tick);
+  end
+  wait (clip_plan_edge.size() == 0);
+  axi_write(ADDR_LLR_CLIP, 32'd0, 4'b1111);
+  wait_drained();
+  check_core_registers(1, "after the clipped random sectors");
+  note($sformatf("LLR_CLIP writes: %0d at their planned edge, %0d later", clip_hits, clip_misses));
+  offsets = "";
+  foreach (boundary_offsets[i]) offsets = {offsets, $sformatf(" %0d", boundary_offsets[i])};
+  note($sformatf("level changes 4 edges before to 3 after a first LLR:%s", offsets));
+  if (clipped_windows == 0 || mid_window_changes == 0 || boundary_before == 0 || boundary_after == 0)
+    fail("random: the clip pass must clip windows, change the level in mid-window, and change it just before and at a first LLR");
 endtask
 
 // Each run is a process of its own, which keeps the generated code of
