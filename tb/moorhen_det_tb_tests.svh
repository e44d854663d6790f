// The runs of the testbench, one for each +test value

localparam int IDLE_CYCLES = 4000;
localparam int BUSY_HOLD   = 276;

longint counted_t0 [$];

function automatic void report_throughput(int id);
  real bits_per_cycle;
  if (sector_pairs[id] == 0) begin
    fail($sformatf("no LLR of sector %0d, so no throughput figure", id));
    return;
  end
  bits_per_cycle = 2.0 * sector_pairs[id] / real'(sector_last_llr[id] - sector_first_llr[id] + 1);
  $display("FIGURE llr_bits_per_cycle %0.3f", bits_per_cycle);
endfunction

function automatic void background_except(int lane);
  for (int other = 0; other < 4; other++) lane_traffic[other] = (other == lane) ? QUIET : RANDOM;
endfunction

// A valid step without wstart on a quiet lane (ERR_NOSTART)
task automatic push_lone_step(int lane);
  logic [31:0] bits;
  bits = $urandom;
  push_step(lane, {2'b10, bits[23:0]});
endtask

// Moves CTRL.LANE_SEL to a quiet lane once the old lane has finished its
// sector. The old lane stays quiet until the new selection has settled.
task automatic switch_lane(int old_lane, int new_lane, int set);
  lane_traffic[new_lane] = QUIET;
  wait_queue_empty(old_lane);
  wait_until(last_valid_edge[old_lane] + 2);
  wait_cycles(2);
  ctrl_write(1, new_lane, set);
  wait_until(last_write_edge + 24);
  lane_traffic[old_lane] = RANDOM;
endtask

// Full-rate workload
task automatic run_workload();
  int first;
  int count;
  int lane;
  int id;
  int longest_id;
  int longest_length;

  start_run(16);
  load_case("workload", first);
  count = case_count["workload"];
  lane = 1;
  background_except(lane);
  load_sets(first, count);
  ctrl_write(1, lane, record_set[first]);

  longest_id = 0;
  longest_length = 0;
  for (int r = first; r < first + count; r++) begin
    send_record(lane, r, 1, id);
    if (record_length[r] > longest_length) begin
      longest_length = record_length[r];
      longest_id = id;
    end
  end
  wait_drained();
  check_core_registers(1, "after the workload");
  report_throughput(longest_id);
endtask

// Own lane idle, others at full rate
task automatic run_idle();
  int lane;
  start_run(16);
  lane = 2;
  background_except(lane);
  ctrl_write(1, lane, 0);
  wait_cycles(64);
  $display("FIGURE idle_start_ns %0.3f", $realtime);
  wait_cycles(IDLE_CYCLES);
  $display("FIGURE idle_end_ns %0.3f", $realtime);
  $display("FIGURE idle_cycles %0d", IDLE_CYCLES);
  check_core_registers(1, "after idle");
endtask

// Noisy sectors of two windows or more at the shortest legal spacing, each
// four times. One-window sectors in between move every window of the noisy
// sector on by one window RAM each time, so its acquisitions use all four.
task automatic noisy_passes(int lane, int records [$], int filler);
  int noisy [$];
  int windows;
  int id;

  foreach (records[i])
    if (record_length[records[i]] > WINDOW_STEPS && is_noisy(records[i])) noisy.push_back(records[i]);
  if (noisy.size() < 4) fail("fewer than four noisy sectors of two windows or more");
  foreach (noisy[i]) begin
    windows = (record_length[noisy[i]] + WINDOW_STEPS - 1) / WINDOW_STEPS;
    for (int pass = 0; pass < 4; pass++) begin
      send_record(lane, noisy[i], 1, id);
      for (int j = 0; j < (5 - windows % 4) % 4; j++) send_record(lane, filler, 1, id);
    end
  end
endtask

// Gaps between sectors. A wanted gap goes to the first sector after which
// it is legal.
task automatic run_gaps();
  int lane;
  int records [$];
  int wanted [6] = '{1, 20, 63, 64, 100, 200};
  bit used [6];
  int first;
  int legal;
  int gap;
  int choice;
  int id;

  start_run(16);
  load_case("gaps", first);
  for (int r = first; r < first + case_count["gaps"]; r++) records.push_back(r);
  load_case("short", first);
  for (int r = first; r < first + case_count["short"]; r++) records.push_back(r);
  lane = 0;
  background_except(lane);
  foreach (records[i]) load_set(record_set[records[i]]);
  ctrl_write(1, lane, record_set[records[0]]);
  foreach (used[i]) used[i] = 0;

  foreach (records[i]) begin
    prepare_set(lane, record_set[records[i]]);
    legal = legal_gap(lane, 1);
    gap = legal;
    choice = -1;
    for (int j = 0; j < 6; j++)
      if (!used[j] && wanted[j] >= legal && (choice < 0 || wanted[j] < wanted[choice])) choice = j;
    if (i > 0 && choice >= 0) begin
      gap = wanted[choice];
      used[choice] = 1;
    end else if (i > 0 && wanted[i % 6] > legal) begin
      gap = wanted[i % 6];
    end
    push_quiet(lane, gap);
    push_record(lane, records[i], MODE_EXPECT, id);
    exp_sector_count++;
    note($sformatf("sector %0d, %0d steps, after a gap of %0d", id, record_length[records[i]], gap));
  end
  foreach (used[j])
    if (!used[j]) fail($sformatf("the gap vectors leave no place for a gap of %0d", wanted[j]));
  wait_drained();
  check_core_registers(1, "after the gaps");

  noisy_passes(lane, records, shortest_record(first, case_count["short"]));
  wait_drained();
  check_core_registers(1, "after the noisy sectors");

  // Sectors of 65 steps. The one-step last window hands its acquisition's
  // start metrics to the first window as its boundary.
  load_case("boundary", first);
  load_sets(first, case_count["boundary"]);
  for (int r = first; r < first + case_count["boundary"]; r++) send_record(lane, r, 1, id);
  wait_drained();
  check_core_registers(1, "after the one-step last windows");
endtask

// Lane selection
task automatic run_lanes();
  int first;
  int count;
  int long_record;
  int id;
  int filler_start;

  start_run(16);
  load_case("lanes", first);
  count = case_count["lanes"];
  load_sets(first, count);
  long_record = longest_record(first, count);
  if (record_length[long_record] < 130) begin
    fail("lanes.mem has no sector of 130 steps or more");
    return;
  end

  // Lane 0 from a quiet start, BUSY while it runs
  background_except(0);
  ctrl_write(1, 0, record_set[first]);
  send_record(0, first, 1, id);
  wait_until(sector_t0[id] + 20);
  read_check(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, OKAY, "BUSY during a sector");

  // LANE_SEL written while lane 0 is busy acts after its sector
  lane_traffic[1] = QUIET;
  prepare_set(0, record_set[long_record]);
  push_legal_gap(0, 1);
  push_record(0, long_record, MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + WINDOW_STEPS + 8);
  ctrl_write(1, 1, record_set[first + (1 % count)]);
  if (last_write_edge + 8 > last_valid_edge[0]) fail("testbench: LANE_SEL write missed the busy sector");
  ctrl_settle_edge = max_edge(ctrl_settle_edge, last_valid_edge[0] + 16);
  push_legal_gap(1, 1);
  push_record(1, first + (1 % count), MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(last_valid_edge[0] + 24);
  lane_traffic[0] = RANDOM;

  // Lane 2 is switched to in the middle of a sector, which gives nothing
  wait_queue_empty(1);
  wait_until(last_valid_edge[1] + 2);
  lane_traffic[2] = QUIET;
  push_quiet(2, 4);
  filler_start = int'(next_edge(2));
  push_filler(2, 300);
  wait_until(filler_start + 100);
  ctrl_write(1, 2, record_set[first + (2 % count)]);
  if (last_write_edge + 20 > last_valid_edge[2]) fail("testbench: LANE_SEL write missed the sector on lane 2");
  push_legal_gap(2, 1);
  push_record(2, first + (2 % count), MODE_EXPECT, id);
  exp_sector_count++;
  lane_traffic[1] = RANDOM;

  // Lane 3 from quiet
  switch_lane(2, 3, record_set[first + (3 % count)]);
  send_record(3, first + (3 % count), 1, id);

  // Back to lane 0 while lane 3 is busy
  lane_traffic[0] = QUIET;
  prepare_set(3, record_set[long_record]);
  push_legal_gap(3, 1);
  push_record(3, long_record, MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + WINDOW_STEPS + 8);
  ctrl_write(1, 0, record_set[first + (4 % count)]);
  ctrl_settle_edge = max_edge(ctrl_settle_edge, last_valid_edge[3] + 16);
  push_legal_gap(0, 1);
  push_record(0, first + (4 % count), MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(last_valid_edge[3] + 24);
  lane_traffic[3] = RANDOM;

  wait_drained();
  check_core_registers(1, "after the lane changes");
endtask

// Protocol errors. The pairs of protocol.mem give the LLRs of a sector cut
// short after step P.
localparam int CUT_WSTART = 0;
localparam int CUT_GAP    = 1;

int protocol_first;

task automatic truncated_sector(int lane, int pair, int kind);
  int          short_record;
  int          long_record;
  int          length;
  int          id;
  logic [25:0] step;

  short_record = protocol_first + 2 * pair;
  long_record = short_record + 1;
  length = record_length[short_record];
  prepare_set(lane, record_set[long_record]);
  push_legal_gap(lane, 1);
  begin_sector(lane, MODE_EXPECT, short_record, length, length, 1, id);
  push_record_steps(lane, long_record, 0, length, id);
  if (kind == CUT_WSTART) begin
    step = record_step(long_record, length);
    step[24] = 1'b1;
    push_step(lane, step);
    push_record_steps(lane, long_record, length + 1, record_length[long_record]);
    exp_sticky |= ERR_WSTART;
  end else begin
    push_quiet(lane, 1);
    push_record_steps(lane, long_record, length, record_length[long_record]);
    exp_sticky |= ERR_NOSTART;
  end
  exp_sector_count++;
  wait_drained();
  check_core_registers(1, $sformatf("after a sector cut at step %0d", length));
  clear_and_check($sformatf("after a sector cut at step %0d", length));
endtask

task automatic run_protocol();
  int          lane;
  int          pairs;
  int          id;
  int          short_record;
  int          record;
  logic [25:0] step;

  start_run(16);
  load_case("protocol", protocol_first);
  pairs = case_count["protocol"] / 2;
  if (pairs < 4) fail("protocol.mem holds fewer than four pairs");
  for (int i = 0; i < pairs; i++) begin
    short_record = protocol_first + 2 * i;
    if (record_length[short_record + 1] != record_length[short_record] + 40
        || record_length[short_record] % WINDOW_STEPS == 0
        || record_set[short_record] != record_set[short_record + 1]) begin
      fail($sformatf("protocol.mem pair %0d is not a sector and its 40 steps longer twin", i));
      return;
    end
    for (int k = 0; k < record_length[short_record]; k++)
      if (record_step(short_record, k) != record_step(short_record + 1, k)) begin
        fail($sformatf("protocol.mem pair %0d differs at step %0d", i, k));
        return;
      end
  end
  lane = 3;
  background_except(lane);
  load_sets(protocol_first, 2 * pairs);
  short_record = shortest_record(protocol_first, 2 * pairs);
  ctrl_write(1, lane, record_set[short_record]);

  // A clean sector first
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a clean sector");

  // wstart inside a window, and a valid gap with no wstart after it
  for (int i = 0; i < pairs; i++) truncated_sector(lane, i, CUT_WSTART);
  for (int i = 1; i < pairs; i += 2) truncated_sector(lane, i, CUT_GAP);

  // A 65th step without wstart cuts the sector to two windows. The first keeps
  // the LLRs of the long record, and no record holds those of the second.
  record = -1;
  for (int r = protocol_first + 1; r < protocol_first + 2 * pairs; r += 2)
    if (record_length[r] > 2 * WINDOW_STEPS) record = r;
  if (record < 0) fail("protocol.mem has no sector longer than 128 steps");
  else begin
    prepare_set(lane, record_set[record]);
    push_legal_gap(lane, 1);
    begin_sector(lane, MODE_EXPECT, record, 2 * WINDOW_STEPS, WINDOW_STEPS, 1, id);
    push_record_steps(lane, record, 0, 2 * WINDOW_STEPS, id);
    step = record_step(record, 2 * WINDOW_STEPS);
    step[24] = 1'b0;
    push_step(lane, step);
    push_record_steps(lane, record, 2 * WINDOW_STEPS + 1, record_length[record]);
    exp_sticky |= ERR_NOSTART;
    exp_sector_count++;
    wait_drained();
    check_core_registers(1, "after a 65th step without wstart");
    clear_and_check("after a 65th step without wstart");
  end

  // A sector whose first step has no wstart is not started
  prepare_set(lane, record_set[short_record]);
  push_legal_gap(lane, 1);
  step = record_step(short_record, 0);
  step[24] = 1'b0;
  push_step(lane, step);
  push_record_steps(lane, short_record, 1, record_length[short_record]);
  exp_sticky |= ERR_NOSTART;
  wait_drained();
  check_core_registers(1, "after a sector without a leading wstart");
  clear_and_check("after a sector without a leading wstart");

  // Start 63 edges after a sector start, then after a later window start
  if (record_length[short_record] > 62) fail("protocol.mem has no sector of 62 steps or fewer");
  else begin
    push_legal_gap(lane, 1);
    push_record(lane, short_record, MODE_EXPECT, id);
    exp_sector_count++;
    push_quiet(lane, 63 - record_length[short_record]);
    push_record(lane, protocol_first + 1, MODE_NONE, id);
    exp_sticky |= ERR_SPACING;
    wait_drained();
    check_core_registers(1, "after a start 63 edges after a sector start");
    clear_and_check("after a start 63 edges after a sector start");
  end
  record = -1;
  for (int r = protocol_first; r < protocol_first + 2 * pairs; r++)
    if (record_length[r] > WINDOW_STEPS && record_length[r] <= WINDOW_STEPS + 62) record = r;
  if (record < 0) fail("protocol.mem has no sector of 65 to 126 steps");
  else begin
    prepare_set(lane, record_set[record]);
    push_legal_gap(lane, 1);
    push_record(lane, record, MODE_EXPECT, id);
    exp_sector_count++;
    push_quiet(lane, WINDOW_STEPS + 63 - record_length[record]);
    push_record(lane, short_record, MODE_NONE, id);
    exp_sticky |= ERR_SPACING;
    wait_drained();
    check_core_registers(1, "after a start 63 edges after a window start");
    clear_and_check("after a start 63 edges after a window start");
  end

  // Three short sectors 64 edges apart, the third finding both banks assigned
  if (record_length[short_record] <= 62) begin
    prepare_set(lane, record_set[short_record]);
    push_legal_gap(lane, 1);
    push_record(lane, short_record, MODE_EXPECT, id);
    push_quiet(lane, WINDOW_STEPS - record_length[short_record]);
    push_record(lane, short_record, MODE_EXPECT, id);
    push_quiet(lane, WINDOW_STEPS - record_length[short_record]);
    push_record(lane, short_record, MODE_NONE, id);
    exp_sector_count += 2;
    exp_sticky |= ERR_BANKS;
    send_record(lane, short_record, 1, id);
    wait_drained();
    check_core_registers(1, "after a start with both banks assigned");
    clear_and_check("after a start with both banks assigned");
  end

  enable_against_start(lane, short_record);
endtask

// CTRL.EN cleared around the first step of a sector. A sector whose first
// step the framing sees after EN has fallen is not started, and one seen
// before is decoded in full. The outcome must change once over the sweep.
task automatic enable_against_start(int lane, int record);
  int     length;
  int     id;
  int     transition;
  longint write_tick;
  bit     decoded [$];

  length = record_length[record];
  for (int delta = -4; delta <= 12; delta++) begin
    wait_drained();
    ctrl_write(1, lane, record_set[record]);
    wait_aclk();
    write_tick = cycle + 40;
    push_quiet(lane, int'(write_tick + delta - next_edge(lane)));
    begin_sector(lane, MODE_DECODE_OR_IGNORE, record, length, length, 1, id);
    push_record_steps(lane, record, 0, length, id);
    wait_until(write_tick);
    ctrl_write(0, lane, record_set[record]);
    wait_decided(id);
    if (sector_decided[id] == DECODED) exp_sector_count++;
    decoded.push_back(sector_decided[id] == DECODED);
    wait_drained();
    check_core_registers(1, $sformatf("after EN fell %0d edges from a first step", delta));
  end

  transition = -1;
  foreach (decoded[i]) begin
    if (!decoded[i] && transition < 0) transition = i;
    if (decoded[i] && transition >= 0) fail($sformatf("sector %0d edges after EN fell was decoded", i - 4));
  end
  if (transition <= 0) fail("EN against a sector start: no first step that is decoded, or none that is ignored");
  else note($sformatf("a first step sampled %0d edges after the EN write is issued is ignored", transition - 4));
endtask

// rst_n released inside a sector, so that R, the first edge that samples
// rst_n high again, falls on step k. The framing must take no step of that
// sector, whatever k is, the window start at step 64 included. Even k + lane
// hold rst_n for the minimum of 8 edges, odd ones for 9 to 20.
localparam int RELEASE_STEPS = 80;
localparam int RELEASE_LAST  = 67;

task automatic release_inside_sector(int old_lane, int record);
  int     lane;
  int     length;
  int     id;
  longint start;
  longint reset_edge;
  int     failures_before;
  int     wrong [$];

  lane = old_lane;
  for (int next = 0; next < 4; next++) begin
    if (next != lane) switch_lane(lane, next, record_set[record]);
    else prepare_set(lane, record_set[record]);
    lane = next;
    wrong.delete();
    for (int k = 0; k <= RELEASE_LAST; k++) begin
      failures_before = failures;
      length = ((k + lane) % 2 == 0) ? 8 : 9 + ((k + lane) / 2) % 12;
      push_legal_gap(lane, 24);
      start = next_edge(lane);
      begin_sector(lane, MODE_NONE, 0, RELEASE_STEPS, 0, 0, id);
      push_filler(lane, RELEASE_STEPS, id);
      reset_edge = start + k - length - 1;
      if (cycle >= reset_edge) fail("testbench: no room for rst_n ahead of the sector");
      wait_until(reset_edge);
      core_reset_pulse(length);

      send_record(lane, record, 1, id);
      wait_drained();
      check_core_registers(1, $sformatf("after rst_n of %0d edges released at step %0d on lane %0d", length, k, lane));
      if (failures != failures_before) wrong.push_back(k);
    end
    if (wrong.size() == 0) note($sformatf("lane %0d: rst_n released at each of steps 0 to %0d, no step taken", lane,
                                          RELEASE_LAST));
    else note($sformatf("lane %0d: rst_n released at %0d of steps 0 to %0d went wrong, from step %0d to step %0d",
                        lane, wrong.size(), RELEASE_LAST, wrong[0], wrong[wrong.size() - 1]));
  end
endtask

// Core reset alone
task automatic run_rst_core();
  int          lane;
  int          first;
  int          count;
  int          short_record;
  int          long_record;
  int          noisy;
  int          set_record;
  int          id;
  longint      reset_edge;
  longint      start;
  int          length;
  logic [31:0] data;
  logic [1:0]  response;

  start_run(16);
  load_case("short", first);
  count = case_count["short"];
  lane = 1;
  background_except(lane);
  load_sets(first, count);
  short_record = shortest_record(first, count);
  long_record = longest_record(first, count);
  ctrl_write(1, lane, record_set[long_record]);

  // Mid-traffic, released in the middle of a sector
  push_legal_gap(lane, 1);
  push_record(lane, long_record, MODE_EXPECT, id);
  push_legal_gap(lane, 1);
  start = next_edge(lane);
  reset_edge = max_edge(sector_t0[id] + LLR_DELAY + 4, start + 16);
  length = int'(reset_edge + 8 + 40 - start);
  begin_sector(lane, MODE_NONE, 0, length, 0, 1, id);
  push_filler(lane, length, id);
  wait_until(reset_edge - 1);
  core_reset_pulse(8);
  prepare_set(lane, record_set[short_record]);
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a core reset in mid-traffic");

  // At every offset into a set load, at both clk phases
  for (int k = 0; k <= 2 * nctx + 7; k++) begin
    push_legal_gap(lane, 1, k & 1);
    push_record(lane, short_record, MODE_NONE, id);
    wait_until(sector_t0[id] + 1 + 2 * k);
    core_reset_pulse(8);
    send_record(lane, short_record, 1, id);
    wait_queue_empty(lane);
    while (llr_expected.size() != 0) @(tick);
    check_core_registers(0, $sformatf("after a core reset %0d edges into a sector", 2 + 2 * k));
  end

  // A sector and an AXI read in the first cycle after the reset
  wait_drained();
  if (cycle & 1) @(tick);
  push_quiet(lane, int'(cycle + 9 - next_edge(lane)));
  begin_sector(lane, MODE_DECODE_OR_IGNORE, short_record, record_length[short_record],
                    record_length[short_record], 1, id);
  push_record_steps(lane, short_record, 0, record_length[short_record], id);
  core_reset_pulse(8);
  axi_read(ADDR_STATUS, data, response, 0, 1);
  if (response != OKAY || data[31:2] != 0)
    fail($sformatf("STATUS right after a core reset reads %h response %0d", data, response));
  if (accept_latency != accept_latency_idle)
    fail($sformatf("read right after a core reset accepted after %0d aclk edges, %0d when idle",
                   accept_latency, accept_latency_idle));
  wait_decided(id);
  if (sector_decided[id] == DECODED) exp_sector_count++;
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a sector start right after a core reset");

  // A core reset after one to six one-window sectors, so that the window queue
  // is left at each position, and then a noisy sector that needs its
  // boundaries and its own window RAMs
  noisy = noisiest_record(first, count, 2 * WINDOW_STEPS);
  if (noisy < 0) fail("short.mem has no sector of two windows or more");
  else for (int sectors = 1; sectors <= 6; sectors++) begin
    core_reset_pulse(8);
    for (int i = 0; i < sectors; i++) send_record(lane, short_record, 8, id);
    wait_drained();
    core_reset_pulse(8);
    send_record(lane, noisy, 8, id);
    wait_drained();
    check_core_registers(1, $sformatf("after a core reset that followed %0d sectors", sectors));
  end

  // STATUS and the counters during a longer reset, with an error and a count pending
  push_legal_gap(lane, 1);
  push_lone_step(lane);
  push_quiet(lane, 2);
  exp_sticky |= ERR_NOSTART;
  wait_queue_empty(lane);
  wait_cycles(8);
  check_core_registers(1, "before a long core reset");
  rst_n = 1'b0;
  cut_outputs(cycle + 1, cycle + 2);
  wait_cycles(4);
  read_check(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFD, OKAY, "during rst_n");
  read_check(ADDR_SECTOR_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY, "during rst_n");
  read_check(ADDR_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY, "during rst_n");
  read_check(ADDR_CTRL, ctrl_value(), 32'hFFFF_FFFF, OKAY, "during rst_n");
  read_check(ADDR_PRED + 12'(8 * nctx * record_set[short_record]), pred_shadow[2 * nctx * record_set[short_record]],
             32'hFFFF_FFFF, OKAY, "during rst_n");
  rst_n = 1'b1;
  core_reset_effects();
  wait_cycles(8);
  check_core_registers(1, "after a long core reset");
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a sector that followed a long core reset");

  // Released inside a sector on every lane, then a sector of set 1
  set_record = -1;
  for (int r = first; r < first + count; r++)
    if (record_set[r] == 1 && (set_record < 0 || record_length[r] < record_length[set_record])) set_record = r;
  if (set_record < 0) fail("short.mem has no sector of set 1");
  else release_inside_sector(lane, set_record);
endtask

// A transfer presented to the idle slave, whose ready pulse rises at aclk
// edge A0, meets s_axi_aresetn low for four aclk edges from A0 + offset. The
// valids stay high into the first edge in reset, or up to the handshake at
// A0 + 1, because the transfer could not be accepted at that edge otherwise.
// Only a write whose handshake edge A0 + 1 is out of reset (offset 2 or
// more) takes effect.
task automatic transfer_meets_reset(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                    int offset, int idle = 0);
  int aw_before;
  int ar_before;
  int low_edges;
  bit accepted;

  axi_wait_idle();
  aw_before = aw_count;
  ar_before = ar_count;
  if (!aclk_tick) @(tick);
  repeat (idle) wait_aclk();

  low_edges = 0;
  for (int e = (offset < 0) ? offset : 0; low_edges < 4; e++) begin
    if (e == offset) s_axi_aresetn = 1'b0;
    if (e == 0) begin
      if (write) begin
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_bready = 1'b1;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end else begin
        s_axi_araddr = address;
        s_axi_rready = 1'b1;
        s_axi_arvalid = 1'b1;
      end
    end
    wait_aclk();
    if (e == 0 && s_axi_aresetn && !(write ? s_axi_awready : s_axi_arready))
      fail($sformatf("testbench: the slave did not take the transfer to %h at once", address));
    if (!s_axi_aresetn || e == 1) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    if (!s_axi_aresetn) low_edges++;
  end
  s_axi_aresetn = 1'b1;

  accepted = write ? aw_count != aw_before : ar_count != ar_before;
  if (accepted != (offset >= 2))
    fail($sformatf("%s %h %s with s_axi_aresetn low from its ready edge + %0d",
                   write ? "write to" : "read of", address, accepted ? "accepted" : "not accepted", offset));
  ctrl_enable = 0;
  ctrl_lane = 0;
  ctrl_set = 0;
  ctrl_settle_edge = cycle + 16;
endtask

// PRED writes and reads cut by s_axi_aresetn around the ready edge. A cut
// write must leave the SRAM word as it was, and a cut read must leave the
// word and the slave as they were.
task automatic pred_meets_reset(int set);
  int          indices [4];
  int          index;
  logic [11:0] address;
  logic [31:0] old_word;
  logic [31:0] new_word;

  indices = '{142, 0, 255, 2 * nctx * set + 1};
  foreach (indices[i]) begin
    index = indices[i];
    address = ADDR_PRED + 12'(4 * index);
    if (!pred_known[index]) pred_write(index, 32'h6D00_0000 | 32'(index));
    old_word = pred_shadow[index];
    for (int offset = -1; offset <= 2; offset++) begin
      new_word = ~old_word ^ {16'h0, 8'(index), 8'(offset + 1)};
      transfer_meets_reset(1, address, new_word, 4'b1111, offset, i);
      if (offset >= 2) pred_shadow[index] = new_word;
      read_check(address, pred_shadow[index], 32'hFFFF_FFFF, OKAY,
                 $sformatf("after a write cut by s_axi_aresetn from its ready edge + %0d", offset));
      if (pred_shadow[index] != old_word) pred_write(index, old_word);
    end
    for (int offset = -1; offset <= 3; offset++) begin
      transfer_meets_reset(0, address, 32'd0, 4'd0, offset, i);
      read_check(address, old_word, 32'hFFFF_FFFF, OKAY,
                 $sformatf("after a read cut by s_axi_aresetn from its ready edge + %0d", offset));
    end
  end
endtask

// A drop ends its bank's load request, so a load that an AXI reset holds past
// the sector's check is not started again once the reset ends: the loader is
// idle, and a read presented in the first aclk cycle after the reset is
// accepted as by the idle slave. A loader that went on with the dropped load
// would hold the read for 2 x NCTX + 4 more aclk edges.
task automatic read_after_drop(string where);
  logic [31:0] data;
  logic [1:0]  response;

  axi_read(ADDR_ID, data, response, 0, 1);
  if (data != ID_VALUE || response != OKAY)
    fail($sformatf("ID right after s_axi_aresetn past a drop %s reads %h response %0d", where, data, response));
  if (accept_latency != accept_latency_idle)
    fail($sformatf("read right after s_axi_aresetn past a drop %s accepted after %0d aclk edges, %0d when idle",
                   where, accept_latency, accept_latency_idle));
endtask

// A sector of several windows whose bank is still invalid at its check, while
// the sector ahead decodes on the other bank. With ahead, a short sector takes
// a bank ahead of both and frees it for the dropped one, which then gets the
// other bank than without.
task automatic drop_beside(int lane, int short_record, int long_record, bit ahead);
  int id;

  if (record_length[long_record] <= 2 * WINDOW_STEPS) begin
    fail("no sector of three windows or more to drop");
    return;
  end
  if (ahead) begin
    prepare_set(lane, record_set[short_record]);
    push_legal_gap(lane, 1);
    push_record(lane, short_record, MODE_EXPECT, id);
    exp_sector_count++;
  end
  prepare_set(lane, record_set[long_record]);
  push_legal_gap(lane, 1);
  push_record(lane, long_record, MODE_EXPECT, id);
  exp_sector_count++;
  push_legal_gap(lane, 1);
  push_record(lane, long_record, MODE_NONE, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + 6);
  axi_reset_pulse(100);
  if (ahead) read_after_drop("beside a decoding sector, other bank");
  else read_after_drop("beside a decoding sector");
  exp_drop_count++;
  exp_sticky |= DROPPED;
  ctrl_write(1, lane, record_set[long_record]);
  wait_drained();
  check_core_registers(1, $sformatf("after a drop beside a decoding sector%s", ahead ? ", other bank" : ""));
  clear_and_check("after a drop beside a decoding sector");
endtask

// DROP_COUNT past 1024, each drop an AXI reset over a sector's check
task automatic many_drops(int lane, int record, int total);
  int id;

  while (exp_drop_count < total) begin
    ctrl_write(1, lane, record_set[record]);
    push_legal_gap(lane, 1);
    push_record(lane, record, MODE_NONE, id);
    exp_sector_count++;
    wait_until(sector_t0[id] + 6);
    axi_reset_pulse(64);
    exp_drop_count++;
  end
  exp_sticky |= DROPPED;
  ctrl_write(1, lane, record_set[record]);
  wait_drained();
  check_core_registers(1, $sformatf("after %0d dropped sectors", total));
  clear_and_check("after many dropped sectors");
endtask

// AXI reset alone
task automatic run_rst_axi();
  int          lane;
  int          first;
  int          count;
  int          short_record;
  int          long_record;
  int          other_record;
  int          id;
  int          offsets [6] = '{12, 4, 13, 20, 31, 38};
  int          decode_offsets [3] = '{60, 150, 260};
  int          noisy;
  longint      reset_edge;
  longint      c_start;
  longint      b_release;
  logic [31:0] data;
  logic [1:0]  response;

  start_run(16);
  load_case("short", first);
  count = case_count["short"];
  load_case("random", first);
  lane = 2;
  background_except(lane);
  short_record = shortest_record(first, count);
  long_record = longest_record(first, count);
  other_record = -1;
  for (int r = 0; r < record_set.size(); r++)
    if (record_set[r] != record_set[short_record]
        && (other_record < 0 || record_length[r] < record_length[other_record])) other_record = r;
  load_sets(first, count);
  if (other_record >= 0) load_set(record_set[other_record]);
  ctrl_write(1, lane, record_set[long_record]);

  // An error bit and a count that the AXI reset must leave alone
  push_legal_gap(lane, 1);
  push_lone_step(lane);
  exp_sticky |= ERR_NOSTART;

  // Mid-traffic, with the sector in flight completing and the next not started
  push_legal_gap(lane, 1);
  push_record(lane, long_record, MODE_EXPECT, id);
  exp_sector_count++;
  reset_edge = sector_t0[id] + ((record_length[long_record] > 90) ? 60 : record_length[long_record] / 2);
  push_legal_gap(lane, 16);
  push_record(lane, short_record, MODE_NONE, id);
  wait_until(reset_edge);
  axi_reset_pulse(4);
  axi_read(ADDR_ID, data, response, 0, 1);
  if (data != ID_VALUE || response != OKAY) fail($sformatf("ID right after s_axi_aresetn reads %h", data));
  if (accept_latency != accept_latency_idle)
    fail($sformatf("read right after s_axi_aresetn accepted after %0d aclk edges, %0d when idle",
                   accept_latency, accept_latency_idle));
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after s_axi_aresetn");
  check_core_registers(0, "after s_axi_aresetn");
  wait_queue_empty(lane);
  wait_cycles(16);
  ctrl_write(1, lane, record_set[short_record]);
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after s_axi_aresetn in mid-traffic");
  clear_and_check("after s_axi_aresetn in mid-traffic");

  // Responses held by the master when s_axi_aresetn comes
  axi_post(AXI_WRITE, ADDR_CTRL, ctrl_value(), 40);
  while (!s_axi_bvalid) wait_aclk();
  axi_reset_pulse(4);
  axi_wait_idle();
  axi_post(AXI_READ, ADDR_ID, 32'd0, 40);
  while (!s_axi_rvalid) wait_aclk();
  axi_reset_pulse(4);
  axi_wait_idle();
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after s_axi_aresetn with responses held");

  // Sector C takes the bank of A with another set while B holds the other,
  // and s_axi_aresetn comes while C loads. C must keep its own set or be dropped.
  if (other_record < 0) fail("no sector in short.mem or random.mem uses a second set");
  else foreach (offsets[i]) begin
    prepare_set(lane, record_set[short_record]);
    push_legal_gap(lane, 1);
    push_record(lane, short_record, MODE_EXPECT, id);
    push_legal_gap(lane, WINDOW_STEPS - record_length[short_record]);
    push_record(lane, short_record, MODE_EXPECT, id);
    exp_sector_count += 2;
    b_release = bank_release[bank_release.size() - 1];
    c_start = bank_release[bank_release.size() - 2] + 20;
    wait_queue_empty(lane);
    wait_until(last_valid_edge[lane] + 1);
    ctrl_write(1, lane, record_set[other_record]);
    if (c_start < earliest_start(lane) || c_start + BANK_MARGIN >= b_release || c_start < next_edge(lane) + 1) begin
      fail("testbench: no room for C between the bank releases of A and B");
      break;
    end
    push_quiet(lane, int'(c_start - next_edge(lane)));
    begin_sector(lane, MODE_DECODE_OR_DROP, other_record, record_length[other_record],
                      record_length[other_record], 1, id);
    push_record_steps(lane, other_record, 0, record_length[other_record], id);
    exp_sector_count++;
    wait_until(c_start + offsets[i] - 1);
    axi_reset_pulse(4);
    note($sformatf("s_axi_aresetn %0d edges after the start of sector %0d", cycle - 8 - c_start, id));
    ctrl_write(1, lane, record_set[other_record]);
    wait_decided(id);
    if (sector_decided[id] == SKIPPED) begin
      exp_drop_count++;
      exp_sticky |= DROPPED;
    end
    wait_drained();
    check_core_registers(1, $sformatf("after s_axi_aresetn %0d edges into a set load", offsets[i]));
    clear_and_check("after s_axi_aresetn during a set load");
  end

  // A long AXI reset keeps the bank invalid past the check at 128 cycles
  prepare_set(lane, record_set[short_record]);
  push_legal_gap(lane, 1);
  push_record(lane, short_record, MODE_NONE, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + 6);
  axi_reset_pulse(100);
  read_after_drop("of a lone sector");
  exp_drop_count++;
  exp_sticky |= DROPPED;
  ctrl_write(1, lane, record_set[short_record]);
  send_record(lane, short_record, 1, id);
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a sector dropped during s_axi_aresetn");
  clear_and_check("after a sector dropped during s_axi_aresetn");

  // Dropped while another sector decodes, once on each bank
  drop_beside(lane, short_record, long_record, 0);
  drop_beside(lane, short_record, long_record, 1);
  many_drops(lane, short_record, 1030);

  // While a noisy sector decodes, the reset of the loader must not reach its bank
  noisy = noisiest_record(0, record_set.size(), 2 * WINDOW_STEPS);
  if (noisy < 0) begin
    fail("short.mem and random.mem have no sector of two windows or more");
    return;
  end
  load_set(record_set[noisy]);
  foreach (decode_offsets[i]) begin
    prepare_set(lane, record_set[noisy]);
    push_legal_gap(lane, 1);
    push_record(lane, noisy, MODE_EXPECT, id);
    exp_sector_count++;
    wait_until(sector_t0[id] + decode_offsets[i]);
    axi_reset_pulse(4);
    ctrl_write(1, lane, record_set[noisy]);
    wait_drained();
    check_core_registers(1, $sformatf("after s_axi_aresetn %0d edges into a noisy sector", decode_offsets[i]));
  end

  // Writes that meet s_axi_aresetn before their ready edge, at it, and at
  // their bvalid edge. A complete W1C of the same bit goes first, because a
  // cut write that acted with the mask of an older W1C would otherwise clear
  // nothing that is set.
  clear_sticky(ERR_NOSTART);
  push_legal_gap(lane, 1);
  push_lone_step(lane);
  push_quiet(lane, 2);
  exp_sticky |= ERR_NOSTART;
  wait_queue_empty(lane);
  wait_cycles(10);
  check_core_registers(1, "before a W1C cut by s_axi_aresetn");
  for (int offset = -1; offset <= 1; offset++)
    for (int idle = 0; idle < 4; idle++) begin
      transfer_meets_reset(1, ADDR_STATUS, {19'd0, ERR_NOSTART, 8'd0}, 4'b0010, offset, idle);
      check_core_registers(1, $sformatf("after a W1C cut by s_axi_aresetn from its ready edge + %0d, %0d cycles late",
                                        offset, idle));
      transfer_meets_reset(1, ADDR_CTRL, 32'h0000_0531, 4'b1111, offset, idle);
      read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after a write cut by s_axi_aresetn");
    end
  transfer_meets_reset(1, ADDR_STATUS, {19'd0, ERR_NOSTART, 8'd0}, 4'b0010, 2);
  exp_sticky &= ~ERR_NOSTART;
  check_core_registers(1, "after a W1C one aclk edge ahead of s_axi_aresetn");

  // PRED transfers cut the same way
  pred_meets_reset(record_set[noisy]);

  // An error raised again after one or two W1C writes survives the next reset
  for (int writes = 1; writes <= 2; writes++) begin
    ctrl_write(1, lane, record_set[noisy]);
    for (int i = 0; i < writes; i++) clear_sticky(ERR_NOSTART);
    push_legal_gap(lane, 1);
    push_lone_step(lane);
    push_quiet(lane, 2);
    exp_sticky |= ERR_NOSTART;
    wait_queue_empty(lane);
    wait_cycles(10);
    axi_reset_pulse(4);
    check_core_registers(1, $sformatf("after s_axi_aresetn following %0d W1C writes", writes));
    clear_and_check("after s_axi_aresetn following W1C writes");
    axi_reset_pulse(4);
  end

  // FLUSH during output, cut by the reset around its ready edge and then
  // one edge ahead of it
  for (int offset = -1; offset <= 2; offset++) begin
    ctrl_write(1, lane, record_set[noisy]);
    push_legal_gap(lane, 1);
    push_record(lane, noisy, MODE_EXPECT, id);
    exp_sector_count++;
    wait_until(sector_t0[id] + LLR_DELAY + 20);
    transfer_meets_reset(1, ADDR_CTRL, ctrl_value() | 32'h0001_0000, 4'b1111, offset);
    ctrl_write(1, lane, record_set[noisy]);
    wait_drained();
    check_core_registers(1, $sformatf("after a FLUSH with s_axi_aresetn from its ready edge + %0d", offset));
  end
  send_record(lane, noisy, 1, id);
  wait_drained();
  check_core_registers(1, "at the end");
endtask

// Both resets together
task automatic run_rst_both();
  int     lane;
  int     first;
  int     count;
  int     short_record;
  int     long_record;
  int     id;
  longint reset_edge;
  longint start;
  int     length;
  int     first_record;

  // The pass-through has no reset, so its first outputs show the power-up
  // state: zero unless the run randomises the flops (+verilator+rand+reset+2).
  note($sformatf("lane_o_y0 %h and lane_o_y1 %h as powered up", lane_o_y0, lane_o_y1));
  start_run(8);
  load_case("short", first);
  count = case_count["short"];
  lane = 3;
  background_except(lane);

  // The first window start since power-up, with set 0, meets every flop
  // without a reset as it powered up
  first_record = -1;
  for (int r = first; r < first + count; r++)
    if (record_set[r] == 0 && record_length[r] <= 100) first_record = r;
  if (first_record < 0) fail("short.mem has no sector of set 0 and 100 steps or fewer");
  else begin
    load_set(0);
    ctrl_write(1, lane, 0);
    push_legal_gap(lane, $urandom_range(300, 4));
    push_record(lane, first_record, MODE_EXPECT, id);
    exp_sector_count++;
    wait_drained();
    check_core_registers(1, "after the first sector since power-up");
  end
  load_sets(first, count);
  short_record = shortest_record(first, count);
  long_record = longest_record(first, count);
  ctrl_write(1, lane, record_set[long_record]);

  // Mid-traffic
  push_legal_gap(lane, 1);
  push_record(lane, long_record, MODE_EXPECT, id);
  push_legal_gap(lane, 1);
  start = next_edge(lane);
  reset_edge = max_edge(sector_t0[id] + LLR_DELAY + 4, start + 16);
  length = int'(reset_edge + 8 + 40 - start);
  begin_sector(lane, MODE_NONE, 0, length, 0, 1, id);
  push_filler(lane, length, id);
  wait_until(reset_edge - 2);
  both_reset_pulse();
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after both resets");
  check_core_registers(0, "after both resets");
  wait_queue_empty(lane);
  ctrl_write(1, lane, record_set[short_record]);
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after both resets in mid-traffic");

  // At every aclk cycle into a set load, at both clk phases
  for (int k = 0; k <= 2 * nctx + 7; k++) begin
    push_legal_gap(lane, 1, k & 1);
    push_record(lane, short_record, MODE_NONE, id);
    wait_until(sector_t0[id] + 2 * k);
    both_reset_pulse();
    ctrl_write(1, lane, record_set[short_record]);
    send_record(lane, short_record, 1, id);
    wait_queue_empty(lane);
    while (llr_expected.size() != 0) @(tick);
    check_core_registers(0, $sformatf("after both resets %0d edges into a sector", 2 * k));
  end
  wait_drained();
  check_core_registers(1, "at the end");
endtask

// FLUSH and W1C strobes
task automatic run_flush();
  int          lane;
  int          first;
  int          count;
  int          short_record;
  int          long_record;
  int          ending;
  int          noisy;
  int          id;
  longint      flush_edge;
  longint      start;
  longint      write_tick;
  int          length;
  int          offsets [$];
  bit          outcome [$];
  int          transition;
  logic [31:0] data;
  logic [1:0]  response;

  start_run(16);
  load_case("short", first);
  count = case_count["short"];
  lane = 0;
  background_except(lane);
  load_sets(first, count);
  short_record = shortest_record(first, count);
  long_record = longest_record(first, count);
  ctrl_write(1, lane, record_set[short_record]);

  // In mid-sector, before any output
  push_legal_gap(lane, 1);
  begin_sector(lane, MODE_NONE, 0, 200, 0, 1, id);
  push_filler(lane, 200, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + 100);
  flush_write();
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a flush in mid-sector");

  // While LLRs come out and the next sector is captured
  prepare_set(lane, record_set[long_record]);
  push_legal_gap(lane, 1);
  push_record(lane, long_record, MODE_EXPECT, id);
  push_legal_gap(lane, 1);
  start = next_edge(lane);
  flush_edge = max_edge(sector_t0[id] + LLR_DELAY + 10, start + 10);
  length = int'(flush_edge + 60 - start);
  begin_sector(lane, MODE_NONE, 0, length, 0, 1, id);
  push_filler(lane, length, id);
  exp_sector_count += 2;
  wait_until(flush_edge);
  flush_write();
  prepare_set(lane, record_set[short_record]);
  send_record(lane, short_record, 1, id);
  wait_drained();
  check_core_registers(1, "after a flush during output");

  // At every aclk cycle into a set load, at both clk phases
  for (int m = 0; m <= 2 * nctx + 5; m++)
    for (int phase = 0; phase < 2; phase++) begin
      push_legal_gap(lane, 1, phase);
      push_record(lane, short_record, MODE_EXPECT, id);
      exp_sector_count++;
      wait_until(sector_t0[id] + 2 * m);
      flush_write();
      offsets.push_back(int'(last_write_edge - sector_t0[id]));
      send_record(lane, short_record, 1, id);
      wait_queue_empty(lane);
      while (llr_expected.size() != 0) @(tick);
    end
  begin
    string text;
    text = "";
    foreach (offsets[i]) text = {text, $sformatf(" %0d", offsets[i])};
    note({"FLUSH handshakes, edges after the sector start:", text});
  end
  wait_drained();
  check_core_registers(1, "after the flush sweep");

  // FLUSH around the last step of a sector, each followed by a noisy sector
  // with another set
  ending = -1;
  noisy = noisiest_record(first, count, 2 * WINDOW_STEPS);
  if (noisy >= 0)
    for (int r = first; r < first + count; r++)
      if (record_length[r] > 2 * WINDOW_STEPS && record_set[r] != record_set[noisy]) ending = r;
  if (ending < 0) begin
    fail("short.mem has no two sectors of three windows with different sets");
    return;
  end
  offsets.delete();
  for (int delta = -10; delta <= 6; delta++) begin
    prepare_set(lane, record_set[ending]);
    push_legal_gap(lane, 1, delta & 1);
    push_record(lane, ending, MODE_EXPECT, id);
    exp_sector_count++;
    wait_until(last_valid_edge[lane] + delta);
    flush_write();
    offsets.push_back(int'(last_write_edge - last_valid_edge[lane]));
    send_record(lane, noisy, 1, id);
    wait_queue_empty(lane);
    while (llr_expected.size() != 0) @(tick);
  end
  begin
    string text;
    text = "";
    foreach (offsets[i]) text = {text, $sformatf(" %0d", offsets[i])};
    note({"FLUSH handshakes, edges after the last step:", text});
  end
  wait_drained();
  check_core_registers(1, "after flushes at the end of a sector");

  // W1C after errors at both clk phases, with wrong strobes and other bits
  for (int phase = 0; phase < 2; phase++) begin
    push_legal_gap(lane, 8, phase);
    push_lone_step(lane);
    push_quiet(lane, 2);
    exp_sticky |= ERR_NOSTART;
    wait_queue_empty(lane);
    wait_cycles(10);
    check_core_registers(1, "after a lone valid step");
    axi_write(ADDR_STATUS, {19'd0, ERR_NOSTART, 8'd0}, 4'b1101);
    check_core_registers(1, "after a W1C without its byte strobe");
    axi_write(ADDR_STATUS, {19'd0, ~ERR_NOSTART, 8'd0}, 4'b0010);
    check_core_registers(1, "after a W1C of the other bits");
    clear_sticky(ERR_NOSTART);
    check_core_registers(1, "after a W1C");
  end
  if (record_length[short_record] <= 62) begin
    prepare_set(lane, record_set[short_record]);
    push_legal_gap(lane, 1);
    push_record(lane, short_record, MODE_EXPECT, id);
    push_quiet(lane, 63 - record_length[short_record]);
    push_record(lane, short_record, MODE_NONE, id);
    exp_sector_count++;
    exp_sticky |= ERR_SPACING;
    wait_drained();
    push_legal_gap(lane, 1);
    push_lone_step(lane);
    exp_sticky |= ERR_NOSTART;
    wait_queue_empty(lane);
    wait_cycles(10);
    check_core_registers(1, "with two error bits");
    clear_sticky(ERR_SPACING);
    check_core_registers(1, "after clearing ERR_SPACING");
    clear_sticky(ERR_NOSTART);
    check_core_registers(1, "after clearing ERR_NOSTART");
  end

  // W1C against a new error. The bit must end cleared while the error comes
  // early, and set from some edge on.
  for (int delta = -12; delta <= 16; delta++) begin
    wait_queue_empty(lane);
    wait_aclk();
    write_tick = cycle + 40;
    push_quiet(lane, int'(write_tick + delta - next_edge(lane)));
    push_lone_step(lane);
    push_quiet(lane, 2);
    wait_until(write_tick);
    axi_write(ADDR_STATUS, {19'd0, ERR_NOSTART, 8'd0}, 4'b0010);
    wait_cycles(24);
    axi_read(ADDR_STATUS, data, response);
    if (response != OKAY || (data & 32'hFFFF_FDFD) != 0)
      fail($sformatf("STATUS reads %h response %0d with only ERR_NOSTART possible", data, response));
    outcome.push_back(data[9]);
    if (data[9]) clear_sticky(ERR_NOSTART);
  end
  transition = -1;
  foreach (outcome[i]) begin
    if (outcome[i] && transition < 0) transition = i;
    if (!outcome[i] && transition >= 0) fail($sformatf("ERR_NOSTART cleared by a W1C %0d edges before the error", i - 12));
  end
  if (transition <= 0) fail("W1C against a new error: no edge at which the error wins, or none at which it loses");
  else note($sformatf("an error sampled %0d edges after the W1C is issued survives it", transition - 12));
  check_core_registers(1, "at the end");
endtask

// AXI slave
task automatic axi_write_read(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                              logic [31:0] expected);
  int aw_before;
  int ar_before;
  int b_before;
  int r_before;
  int waited;

  aw_before = aw_count;
  ar_before = ar_count;
  b_before = b_count;
  r_before = r_count;
  if (!aclk_tick) @(tick);
  s_axi_awaddr = write_address;
  s_axi_wdata = data;
  s_axi_wstrb = 4'b1111;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  s_axi_araddr = read_address;
  s_axi_arvalid = 1'b1;
  waited = 0;
  while (s_axi_awvalid || s_axi_arvalid || b_count == b_before || r_count == r_before) begin
    wait_aclk();
    if (aw_count != aw_before) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (ar_count != ar_before) s_axi_arvalid = 1'b0;
    if (++waited > AXI_TIMEOUT) begin fail("AXI write and read together timed out"); finish_run(); end;
  end
  if (ar_edge < aw_edge) fail($sformatf("read of %h served before the write pending with it", read_address));
  if (b_response != OKAY) fail($sformatf("write to %h answered %0d", write_address, b_response));
  if (r_data != expected || r_response != OKAY)
    fail($sformatf("read of %h together with a write reads %h, expected %h", read_address, r_data, expected));
endtask

// A response held by the master while the other kind of transfer waits
task automatic backpressure(bit hold_write);
  int aw_before;
  int ar_before;
  int b_before;
  int r_before;
  int waited;

  aw_before = aw_count;
  ar_before = ar_count;
  b_before = b_count;
  r_before = r_count;
  if (!aclk_tick) @(tick);
  s_axi_bready = !hold_write;
  s_axi_rready = hold_write;
  if (hold_write) begin
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h0000_0300;
    s_axi_wstrb = 4'b1111;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  end else begin
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
  end

  // First transfer accepted, then the other one is presented
  waited = 0;
  while (aw_count == aw_before && ar_count == ar_before) begin
    wait_aclk();
    if (++waited > AXI_TIMEOUT) begin fail("AXI back-pressure setup timed out"); finish_run(); end;
  end
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_arvalid = 1'b0;
  if (hold_write) begin
    s_axi_araddr = ADDR_CTRL;
    s_axi_arvalid = 1'b1;
  end else begin
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h0000_0000;
    s_axi_wstrb = 4'b1111;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  end
  repeat (8) wait_aclk();
  if (hold_write ? (ar_count != ar_before) : (aw_count != aw_before))
    fail("transfer accepted while a response was held");
  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;

  waited = 0;
  while (s_axi_awvalid || s_axi_arvalid || b_count == b_before || r_count == r_before) begin
    wait_aclk();
    if (aw_count != aw_before) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (ar_count != ar_before) s_axi_arvalid = 1'b0;
    if (++waited > AXI_TIMEOUT) begin fail("AXI back-pressure timed out"); finish_run(); end;
  end
  if (hold_write && r_data != 32'h0000_0300) fail($sformatf("CTRL after a held write reads %h", r_data));
  if (!hold_write && r_data != ID_VALUE) fail($sformatf("ID under back-pressure reads %h", r_data));
endtask

// The loader takes a sector's load request at the first aclk edge at least
// five edges after t(s). aclk rises on the odd edges.
function automatic longint load_take_edge(longint t0);
  return (t0 + 5) | 1;
endfunction

// Polls STATUS around the edge at which BUSY must fall after a lone sector.
// The first poll is delayed by start edges, so that a few sectors together
// sample every aclk edge near the fall.
task automatic busy_fall(int lane, int record, int start);
  int          id;
  longint      fall;
  longint      sampled;
  longint      last_busy;
  longint      first_idle;
  logic [31:0] data;
  logic [1:0]  response;

  wait_drained();
  prepare_set(lane, record_set[record]);
  push_legal_gap(lane, 1, start & 1);
  push_record(lane, record, MODE_EXPECT, id);
  exp_sector_count++;
  fall = sector_t0[id] + ((record_length[record] - 1) / WINDOW_STEPS) * WINDOW_STEPS + BUSY_HOLD;

  wait_until(fall - 40);
  read_check(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, OKAY, "40 edges before BUSY falls");

  // A read returns BUSY as it stood before the edge that loads rdata
  wait_until(fall - 10 + start);
  last_busy = -1;
  first_idle = -1;
  while (cycle < fall + 10) begin
    axi_read(ADDR_STATUS, data, response);
    sampled = last_read_edge + 2 * register_read_latency;
    if (response != OKAY || data[1] != (sampled <= fall))
      fail($sformatf("STATUS loaded at edge %0d reads %h response %0d, BUSY must fall at edge %0d",
                     sampled, data, response, fall));
    if (data[1]) last_busy = sampled;
    else if (first_idle < 0) first_idle = sampled;
  end
  note($sformatf("BUSY of sector %0d seen at edge %0d and gone at %0d, due to fall at %0d",
                 id, last_busy, first_idle, fall));

  wait_until(fall + 40);
  read_check(ADDR_STATUS, 32'h0000_0000, 32'h0000_0002, OKAY, "40 edges after BUSY falls");
endtask

task automatic run_axi();
  logic [11:0] read_only [4] = '{ADDR_ID, ADDR_CONFIG, ADDR_DROP_COUNT, ADDR_SECTOR_COUNT};
  logic [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h800, 12'h804, 12'hBFC, 12'hFFC};
  logic [3:0]  partial [8] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1110, 4'b1011};
  int          indices [4] = '{0, 1, 128, 255};
  logic [31:0] config_word;
  logic [31:0] value;
  logic [1:0]  response;
  int          lane;
  int          first;
  int          count;
  int          record;
  int          noisy;
  int          widths [3];
  int          id;
  int          word;
  int          base;
  int          other;
  longint      take;

  start_run(16);
  for (int i = 0; i < 4; i++) lane_traffic[i] = QUIET;

  // Reset values, and address bits 1:0 ignored
  read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "at reset");
  config_word = {19'd0, 5'd16, 3'd0, 5'(nctx)};
  read_check(ADDR_CONFIG, config_word, 32'hFFFF_FFFF, OKAY, "at reset");
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "at reset");
  check_core_registers(1, "at reset");
  read_check(ADDR_ID | 12'h003, ID_VALUE, 32'hFFFF_FFFF, OKAY, "with address bits 1:0 set");
  read_check(ADDR_CONFIG | 12'h002, config_word, 32'hFFFF_FFFF, OKAY, "with address bits 1:0 set");

  // CTRL byte lanes, FLUSH reading 0
  axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001);
  read_check(ADDR_CTRL, 32'h0000_0031, 32'hFFFF_FFFF, OKAY, "after a byte 0 write");
  axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0010);
  read_check(ADDR_CTRL, 32'h0000_0F31, 32'hFFFF_FFFF, OKAY, "after a byte 1 write");
  axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1100);
  read_check(ADDR_CTRL, 32'h0000_0F31, 32'hFFFF_FFFF, OKAY, "after a FLUSH in byte 2");
  axi_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
  read_check(ADDR_CTRL, 32'h0000_0031, 32'hFFFF_FFFF, OKAY, "after clearing bytes 1 to 3");
  axi_write(ADDR_CTRL | 12'h003, 32'h0000_0201, 4'b1111);
  read_check(ADDR_CTRL, 32'h0000_0201, 32'hFFFF_FFFF, OKAY, "after a write with address bits 1:0 set");
  ctrl_write(0, 0, 0);
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after clearing");

  // Read-only registers and STATUS ignore writes
  foreach (read_only[i]) begin
    value = (i == 0) ? ID_VALUE : (i == 1) ? config_word : 32'd0;
    read_check(read_only[i], value, 32'hFFFF_FFFF, OKAY, "before a write");
    axi_write(read_only[i], ~value, 4'b1111, OKAY);
    read_check(read_only[i], value, 32'hFFFF_FFFF, OKAY, "after a write");
  end
  axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, OKAY);
  check_core_registers(1, "after a write of ones to STATUS");

  // PRED words, whole and partial writes
  foreach (indices[i]) begin
    value = $urandom;
    pred_write(indices[i], value);
    read_check(ADDR_PRED + 12'(4 * indices[i]), value, 32'hFFFF_FFFF, OKAY, "after a write");
    foreach (partial[j]) begin
      axi_write(ADDR_PRED + 12'(4 * indices[i]), ~value, partial[j], SLVERR);
      read_check(ADDR_PRED + 12'(4 * indices[i]), value, 32'hFFFF_FFFF, OKAY,
                 $sformatf("after a write with strobe %b", partial[j]));
    end
  end

  // Unmapped addresses
  foreach (unmapped[i]) begin
    read_check(unmapped[i], 32'd0, 32'hFFFF_FFFF, SLVERR, "unmapped");
    axi_write(unmapped[i], 32'hFFFF_FFFF, 4'b1111, SLVERR);
  end
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after writes to unmapped addresses");
  foreach (indices[i])
    read_check(ADDR_PRED + 12'(4 * indices[i]), pred_shadow[indices[i]], 32'hFFFF_FFFF, OKAY,
               "after writes to unmapped addresses");
  check_core_registers(1, "after writes to unmapped addresses");

  // A write and a read pending in the same cycle
  axi_write_read(ADDR_CTRL, 32'h0000_0500, ADDR_CTRL, 32'h0000_0500);
  value = $urandom;
  axi_write_read(ADDR_PRED + 12'd28, value, ADDR_PRED + 12'd28, value);
  pred_shadow[7] = value;
  pred_known[7] = 1;
  ctrl_write(0, 0, 0);

  // Back-pressure on bready and rready
  backpressure(1);
  backpressure(0);
  read_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "after back-pressure");

  // Set loads against PRED traffic
  load_case("short", first);
  record = shortest_record(first, case_count["short"]);
  load_set(record_set[record]);
  lane = 1;
  background_except(lane);
  ctrl_write(1, lane, record_set[record]);

  // A stream of PRED accesses around the sector start
  push_legal_gap(lane, 40);
  push_record(lane, record, MODE_EXPECT, id);
  exp_sector_count++;
  word = 0;
  while (cycle < sector_t0[id] + 100) begin
    word = (word + 1) % (2 * nctx);
    pred_write(2 * nctx * record_set[record] + word, predictor_words[2 * nctx * record_set[record] + word]);
    read_check(ADDR_PRED + 12'(4 * (2 * nctx * record_set[record] + (word + 3) % (2 * nctx))),
               predictor_words[2 * nctx * record_set[record] + (word + 3) % (2 * nctx)], 32'hFFFF_FFFF, OKAY,
               "during a set load");
  end
  wait_drained();

  // A register read issued during a load waits for at most that load
  push_legal_gap(lane, 1);
  push_record(lane, record, MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + 6);
  axi_read(ADDR_ID, value, response);
  if (value != ID_VALUE || response != OKAY) fail($sformatf("ID during a set load reads %h", value));
  if (accept_latency > 2 * nctx + 8)
    fail($sformatf("read during a set load accepted after %0d aclk edges", accept_latency));
  wait_drained();

  // Edge at which the loader takes the request, at both phases of t(s).
  // The read reaches the slave from two aclk edges ahead of it to one after,
  // and one that waits is accepted 2 x NCTX + 5 aclk edges after that edge.
  for (int phase = 0; phase < 2; phase++)
    for (int ahead = 2; ahead >= -1; ahead--) begin
      push_legal_gap(lane, 40, phase);
      push_record(lane, record, MODE_EXPECT, id);
      exp_sector_count++;
      take = load_take_edge(sector_t0[id]);
      wait_until(take - 2 * ahead - 1);
      axi_read(ADDR_ID, value, response, 0, 1);
      if (value != ID_VALUE || response != OKAY) fail($sformatf("ID around a load request reads %h", value));
      if (ahead > 0 && accept_latency != accept_latency_idle)
        fail($sformatf("read presented %0d aclk edges before the request is taken (t(s) %0d, edge %0d) waited %0d aclk edges",
                       ahead, sector_t0[id], take, accept_latency));
      if (ahead <= 0 && last_read_edge != take + 2 * (2 * nctx + 5))
        fail($sformatf("read presented %0d aclk edges after the request is taken (t(s) %0d, edge %0d) accepted at edge %0d, not %0d",
                       -ahead, sector_t0[id], take, last_read_edge, take + 2 * (2 * nctx + 5)));
      wait_drained();
    end

  // A PRED read response held across the whole load
  push_legal_gap(lane, 30);
  push_record(lane, record, MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(sector_t0[id] - 12);
  axi_read(ADDR_PRED + 12'(8 * nctx * record_set[record]), value, response, 60);
  if (value != predictor_words[2 * nctx * record_set[record]] || response != OKAY)
    fail($sformatf("held PRED read returns %h response %0d", value, response));
  wait_drained();
  check_core_registers(1, "after set loads against AXI traffic");

  // PRED traffic once the bank is loaded. The set in the SRAM is overwritten
  // while the sector decodes, and the bank must keep the words it loaded.
  count = case_count["short"];
  load_sets(first, count);
  noisy = noisiest_record(first, count, 2 * WINDOW_STEPS);
  if (noisy < 0) begin
    fail("short.mem has no sector of two windows or more");
    return;
  end
  base = 2 * nctx * record_set[noisy];
  other = 2 * nctx * record_set[record];
  prepare_set(lane, record_set[noisy]);
  push_legal_gap(lane, 1);
  push_record(lane, noisy, MODE_EXPECT, id);
  exp_sector_count++;
  wait_until(sector_t0[id] + 130);
  word = 0;
  while (llr_expected.size() != 0) begin
    pred_write(base + word, $urandom);
    read_check(ADDR_PRED + 12'(4 * (other + word)), pred_shadow[other + word], 32'hFFFF_FFFF, OKAY,
               "while a sector decodes");
    word = (word + 1) % (2 * nctx);
  end
  for (int i = 0; i < 2 * nctx; i++) pred_write(base + i, predictor_words[base + i]);
  wait_drained();
  check_core_registers(1, "after PRED writes during a sector");

  // BUSY falls 276 edges after the last window start
  widths = '{1, WINDOW_STEPS + 1, 3 * WINDOW_STEPS - 1};
  for (int start = 0; start < 6; start++) begin
    record = first;
    for (int r = first; r < first + count; r++)
      if (record_length[r] >= widths[start % 3] && record_length[record] < widths[start % 3]) record = r;
    busy_fall(lane, record, start);
  end
  wait_drained();
  check_core_registers(1, "after the BUSY timing");
endtask

// High SNR vectors
task automatic run_highsnr();
  int lane;
  int first;
  int count;
  int id;

  start_run(16);
  load_case("highsnr", first);
  count = case_count["highsnr"];
  lane = 2;
  background_except(lane);
  load_sets(first, count);
  ctrl_write(1, lane, record_set[first]);
  for (int r = first; r < first + count; r++) send_record(lane, r, $urandom_range(40, 1), id);
  wait_drained();
  check_core_registers(1, "after the high-SNR sectors");
endtask

// Random vectors on random lanes, with random register reads
task automatic random_read();
  logic [31:0] data;
  logic [1:0]  response;
  int          lo;
  int          hi;
  int          index;

  case ($urandom_range(6, 0))
    0: read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "random");
    1: read_check(ADDR_CTRL, ctrl_value(), 32'hFFFF_FFFF, OKAY, "random");
    2: read_check(ADDR_STATUS, {19'd0, exp_sticky, 8'd0}, 32'hFFFF_FFFD, OKAY, "random");
    3: read_check(ADDR_DROP_COUNT, 32'(exp_drop_count), 32'hFFFF_FFFF, OKAY, "random");
    4: begin
      axi_read(ADDR_SECTOR_COUNT, data, response);
      lo = 0;
      hi = 0;
      foreach (counted_t0[i]) begin
        if (counted_t0[i] + 16 <= last_read_edge) lo++;
        if (counted_t0[i] <= last_read_edge + 4) hi++;
      end
      if (response != OKAY || int'(data) < lo || int'(data) > hi)
        fail($sformatf("SECTOR_COUNT reads %0d, expected %0d to %0d", data, lo, hi));
    end
    default: begin
      index = $urandom_range(255, 0);
      if (pred_known[index])
        read_check(ADDR_PRED + 12'(4 * index), pred_shadow[index], 32'hFFFF_FFFF, OKAY, "random");
      else read_check(ADDR_CONFIG, {19'd0, 5'd16, 3'd0, 5'(nctx)}, 32'hFFFF_FFFF, OKAY, "random");
    end
  endcase
endtask

task automatic run_random();
  int lane;
  int records [$];
  int new_lane;
  int first;
  int count;
  int id;

  start_run(16);
  load_case("random", first);
  count = case_count["random"];
  load_sets(first, count);
  lane = $urandom_range(3, 0);
  background_except(lane);
  ctrl_write(1, lane, record_set[first]);
  for (int r = first; r < first + count; r++) begin
    new_lane = $urandom_range(3, 0);
    if (new_lane != lane) begin
      switch_lane(lane, new_lane, record_set[r]);
      lane = new_lane;
    end
    send_record(lane, r, $urandom_range(200, 1), id);
    counted_t0.push_back(sector_t0[id]);
    while (lane_queue[lane].size() > 40) random_read();
  end
  wait_drained();
  check_core_registers(1, "after the random sectors");

  for (int r = first; r < first + count; r++) records.push_back(r);
  noisy_passes(lane, records, shortest_record(first, count));
  wait_drained();
  check_core_registers(1, "after the noisy sectors");
endtask

// Each run is a process of its own, which keeps the generated code of
// every process small enough to compile quickly.
string run_names [12] = '{"workload", "idle", "gaps", "lanes", "protocol", "rst_core", "rst_axi", "rst_both",
                          "flush", "axi", "highsnr", "random"};
int    run_index;

task automatic end_run();
  wait_drained();
  finish_run();
endtask

initial begin : main
  initialize();
  cases_dir = "tests/cases";
  void'($value$plusargs("cases=%s", cases_dir));
  if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  run_index = -1;
  foreach (run_names[i]) if (run_names[i] == test_name) run_index = i;
  if (run_index < 0) begin
    fail({"unknown test ", test_name});
    finish_run();
  end
end

initial begin @(tick); wait (run_index == 0);  run_workload(); end_run(); end
initial begin @(tick); wait (run_index == 1);  run_idle();     end_run(); end
initial begin @(tick); wait (run_index == 2);  run_gaps();     end_run(); end
initial begin @(tick); wait (run_index == 3);  run_lanes();    end_run(); end
initial begin @(tick); wait (run_index == 4);  run_protocol(); end_run(); end
initial begin @(tick); wait (run_index == 5);  run_rst_core(); end_run(); end
initial begin @(tick); wait (run_index == 6);  run_rst_axi();  end_run(); end
initial begin @(tick); wait (run_index == 7);  run_rst_both(); end_run(); end
initial begin @(tick); wait (run_index == 8);  run_flush();    end_run(); end
initial begin @(tick); wait (run_index == 9);  run_axi();      end_run(); end
initial begin @(tick); wait (run_index == 10); run_highsnr();  end_run(); end
initial begin @(tick); wait (run_index == 11); run_random();   end_run(); end
