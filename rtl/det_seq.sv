// Framing, window queue and unit control of the detector core.
// The framing watches the capture register, checks the protocol and writes
// every window into its window RAM over a 64-cycle slot. Each accepted window
// enters a five-entry queue whose age counter starts at its first step, and
// every unit starts, initializes and releases at a fixed age, so sectors may
// start at any phase. The read controllers run the RAM streams of one window
// each, and the same ages drive the unit clock gates.
module det_seq (
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_rst,
  output logic        unit_rst,
  output logic        flush,
  output logic        aclk_first,

  // AXI side, aclk registers
  input  logic        aclk_toggle,
  input  logic        flush_pulse,
  input  logic        w1c_pulse,
  input  logic [4:0]  w1c_mask,
  input  logic        ctrl_en,
  input  logic [1:0]  ctrl_lane,
  input  logic [3:0]  ctrl_set,

  // Lane
  output logic [1:0]  lane_sel,
  input  logic        sel_valid,
  input  logic        capture_valid,
  input  logic        capture_wstart,

  // Window RAM streams
  output logic        wr_en,
  output logic [1:0]  wr_ram,
  output logic [5:0]  wr_addr,
  output logic        wr_valid,
  output logic        acq_rd,
  output logic [1:0]  acq_ram,
  output logic [5:0]  acq_addr,
  output logic [1:0]  acq_history,
  output logic        fwd_rd,
  output logic [1:0]  fwd_ram,
  output logic [5:0]  fwd_addr,
  output logic        fwd_zero,
  output logic        prior_rd,
  output logic [1:0]  prior_ram,
  output logic [5:0]  prior_addr,

  // Alpha RAM streams
  output logic        alpha_wr_sel,
  output logic [5:0]  alpha_wr_addr,
  output logic        alpha_rd,
  output logic        alpha_rd_sel,
  output logic [5:0]  alpha_rd_addr,

  // Recursion control
  output logic        acq_init,
  output logic        boundary_load,
  output logic        fwd_init,
  output logic        bwd_init,
  output logic        bwd_from_boundary,

  // Coefficient banks
  output logic        acq_bank,
  output logic        fwd_bmu_bank,
  output logic        fwd_join_bank,
  output logic        bwd_bank,
  input  logic        banks_full,
  input  logic        free_bank,
  output logic        sector_start,
  output logic [3:0]  sector_set,
  output logic        drop_check,
  output logic        drop_bank,
  input  logic        drop,
  output logic        release_en,
  output logic        release_bank,

  // Clock gate enables
  output logic        en_acq,
  output logic        en_fwd,
  output logic        en_bwd,
  output logic        en_wr,

  // Status
  output logic        busy,
  output logic [4:0]  errors,
  output logic [15:0] drop_count,
  output logic [15:0] sector_count
);

  localparam int DEPTH = 5;

  // Ages at which the units act on a window, counted from t(w). An event at
  // edge t(w) + N is decoded from age N - 1 in the cycle before.
  localparam logic [8:0] AGE_FIRST = 9'd2;
  localparam logic [8:0] AGE_ACQ_READ = 9'd65;
  localparam logic [8:0] AGE_ACQ_INIT = 9'd75;
  localparam logic [8:0] AGE_DROP_CHECK = 9'd127;
  localparam logic [8:0] AGE_FWD_READ = 9'd128;
  localparam logic [8:0] AGE_FWD_INIT = 9'd136;
  localparam logic [8:0] AGE_ALPHA_WRITE = 9'd137;
  localparam logic [8:0] AGE_BOUNDARY = 9'd139;
  localparam logic [8:0] AGE_PRIOR_READ = 9'd192;
  localparam logic [8:0] AGE_ALPHA_READ = 9'd201;
  localparam logic [8:0] AGE_BWD_INIT = 9'd206;
  localparam logic [8:0] AGE_RELEASE = 9'd271;
  localparam logic [8:0] AGE_RETIRE = 9'd275;

  // Gate windows, from the first edge a unit needs to its last pipeline edge
  localparam logic [8:0] ACQ_OPEN = 9'd65;
  localparam logic [8:0] ACQ_CLOSE = 9'd139;
  localparam logic [8:0] FWD_OPEN = 9'd129;
  localparam logic [8:0] FWD_CLOSE = 9'd201;
  localparam logic [8:0] BWD_OPEN = 9'd193;
  localparam logic [8:0] BWD_CLOSE = 9'd275;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       bank;
    logic [1:0] ram;
    logic [5:0] last_step;
  } window_t;

  function automatic window_t pick(logic [DEPTH-1:0] hit, window_t [DEPTH-1:0] win);
    window_t chosen;
    chosen = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (hit[i])
        chosen = window_t'(chosen | win[i]);
    end
    return chosen;
  endfunction

  function automatic logic at_most_one(logic [DEPTH-1:0] hit);
    return (hit & (hit - 1'b1)) == '0;
  endfunction

  // Resets and strobes
  logic phase_q;

  always_ff @(posedge clk) begin
    core_rst <= !rst_n;
    phase_q <= aclk_toggle;
  end

  assign aclk_first = aclk_toggle ^ phase_q;

  always_ff @(posedge clk) begin
    if (core_rst)
      flush <= 1'b0;
    else
      flush <= flush_pulse && aclk_first;
  end

  assign unit_rst = core_rst || flush;

  // Framing state
  typedef enum logic [1:0] {
    WAIT_LOW,
    READY,
    CAPTURE
  } frame_t;

  frame_t     state;
  logic       lane_hold;
  logic       slot_active;
  logic       slot_live;
  logic [5:0] slot_pos;
  logic [1:0] slot_ram;
  logic [6:0] since_start;
  logic       sector_dropped;
  logic       capture_bank;
  logic [2:0] capture_entry;
  logic [2:0] wr_ptr;
  logic [1:0] ram_count;

  // Decisions on the step in the capture register
  logic capturing;
  logic lane_change;
  logic hold_wait;
  logic ready_step;
  logic try_start;
  logic spacing_bad;
  logic err_nostart;
  logic err_spacing;
  logic err_banks;
  logic err_wstart;
  logic capture_step;
  logic next_window;
  logic accept;
  logic sector_end;
  logic window_start;
  logic window_live;
  logic new_bank;

  assign capturing = state == CAPTURE;
  assign lane_change = !capturing && ctrl_lane != lane_sel;
  assign hold_wait = flush || (!capturing && (lane_change || lane_hold || !ctrl_en));

  assign ready_step = state == READY && capture_valid && !hold_wait;
  assign try_start = ready_step && capture_wstart;
  assign spacing_bad = since_start < 7'd64;
  assign err_spacing = try_start && spacing_bad;
  assign err_banks = try_start && banks_full;
  assign sector_start = try_start && !spacing_bad && !banks_full;

  assign capture_step = capturing && capture_valid && !flush;
  assign err_wstart = capture_step && slot_active && capture_wstart;
  assign next_window = capture_step && !slot_active && capture_wstart;
  assign err_nostart = (ready_step && !capture_wstart)
                     || (capture_step && !slot_active && !capture_wstart);
  assign accept = capture_step && (slot_active != capture_wstart);
  assign sector_end = capturing && !flush && !accept;

  assign window_start = sector_start || next_window;
  assign window_live = sector_start || !(sector_dropped || (drop && drop_bank == capture_bank));
  assign new_bank = sector_start ? free_bank : capture_bank;
  assign sector_set = ctrl_set;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= WAIT_LOW;
      lane_sel <= '0;
      // The capture register is cleared by the reset, so the first cycle after
      // it holds no sampled step: WAIT_LOW waits for one that was sampled.
      lane_hold <= 1'b1;
    end else begin
      // CTRL acts whenever no sector is being captured. EN and SET_SEL are
      // read directly, so a write during a sector acts on the next one even
      // when a single low step separates them.
      if (!capturing)
        lane_sel <= ctrl_lane;

      // The capture register still holds the old lane one cycle after a change
      lane_hold <= lane_change;

      if (hold_wait) begin
        state <= WAIT_LOW;
      end else begin
        case (state)
          WAIT_LOW: begin
            if (!capture_valid)
              state <= READY;
          end
          READY: begin
            if (capture_valid && sector_start)
              state <= CAPTURE;
            else if (capture_valid)
              state <= WAIT_LOW;
          end
          CAPTURE: begin
            if (!capture_valid)
              state <= READY;
            else if (!accept)
              state <= WAIT_LOW;
          end
          default: state <= WAIT_LOW;
        endcase
      end
    end
  end

  // Window slots and spacing
  always_ff @(posedge clk) begin
    if (core_rst) begin
      since_start <= 7'd64;
      ram_count <= '0;
      wr_ptr <= '0;
    end else begin
      if (window_start)
        since_start <= 7'd1;
      else if (since_start != 7'd64)
        since_start <= since_start + 7'd1;

      if (window_start && window_live) begin
        ram_count <= ram_count + 2'd1;
        wr_ptr <= (wr_ptr == 3'(DEPTH - 1)) ? '0 : wr_ptr + 3'd1;
      end
    end

    if (unit_rst) begin
      slot_active <= 1'b0;
      slot_live <= 1'b0;
      sector_dropped <= 1'b0;
    end else begin
      if (window_start) begin
        slot_active <= 1'b1;
        slot_live <= window_live;
        slot_pos <= 6'd1;
        slot_ram <= ram_count;
        capture_entry <= wr_ptr;
        capture_bank <= new_bank;
      end else if (slot_active) begin
        slot_pos <= slot_pos + 6'd1;
        if (slot_pos == 6'd63)
          slot_active <= 1'b0;
      end

      if (sector_start)
        sector_dropped <= 1'b0;
      else if (drop && drop_bank == capture_bank) begin
        sector_dropped <= 1'b1;
        slot_live <= 1'b0;
      end
    end
  end

  // Input-stage write on every edge of a live slot. Steps after the sector end
  // are written with valid 0.
  assign wr_en = window_start ? window_live : slot_active && slot_live;
  assign wr_ram = window_start ? ram_count : slot_ram;
  assign wr_addr = window_start ? 6'd0 : slot_pos;
  assign wr_valid = accept || sector_start;

  // Window queue
  logic [DEPTH-1:0]      queue_valid;
  logic [DEPTH-1:0][8:0] queue_age;
  window_t [DEPTH-1:0]   queue_window;
  window_t alpha_wr_window;
  window_t bwd_init_window;
  window_t drop_window;
  window_t release_window;
  window_t capture_window;

  logic [DEPTH-1:0] hit_acq_read;
  logic [DEPTH-1:0] hit_acq_init;
  logic [DEPTH-1:0] hit_drop;
  logic [DEPTH-1:0] hit_fwd_read;
  logic [DEPTH-1:0] hit_fwd_init;
  logic [DEPTH-1:0] hit_alpha_write;
  logic [DEPTH-1:0] hit_boundary;
  logic [DEPTH-1:0] hit_prior_read;
  logic [DEPTH-1:0] hit_alpha_read;
  logic [DEPTH-1:0] hit_bwd_init;
  logic [DEPTH-1:0] hit_release;
  logic [DEPTH-1:0] hit_retire;
  logic [DEPTH-1:0] in_acq;
  logic [DEPTH-1:0] in_fwd;
  logic [DEPTH-1:0] in_bwd;

  assign alpha_wr_window = pick(hit_alpha_write, queue_window);

  always_comb begin
    capture_window = queue_window[capture_entry];
    if (accept)
      capture_window.last_step = slot_pos;
    else
      capture_window.last = 1'b1;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit_acq_read[i] = queue_valid[i] && !queue_window[i].first && queue_age[i] == AGE_ACQ_READ;
      hit_acq_init[i] = queue_valid[i] && !queue_window[i].first && queue_age[i] == AGE_ACQ_INIT;
      hit_drop[i] = queue_valid[i] && queue_window[i].first && queue_age[i] == AGE_DROP_CHECK;
      hit_fwd_read[i] = queue_valid[i] && queue_age[i] == AGE_FWD_READ;
      hit_fwd_init[i] = queue_valid[i] && queue_window[i].first && queue_age[i] == AGE_FWD_INIT;
      hit_alpha_write[i] = queue_valid[i] && queue_age[i] == AGE_ALPHA_WRITE;
      hit_boundary[i] = queue_valid[i] && !queue_window[i].first && queue_age[i] == AGE_BOUNDARY;
      hit_prior_read[i] = queue_valid[i] && queue_age[i] == AGE_PRIOR_READ;
      hit_alpha_read[i] = queue_valid[i] && queue_age[i] == AGE_ALPHA_READ;
      hit_bwd_init[i] = queue_valid[i] && queue_age[i] == AGE_BWD_INIT;
      hit_release[i] = queue_valid[i] && queue_window[i].last && queue_age[i] == AGE_RELEASE;
      hit_retire[i] = queue_valid[i] && queue_age[i] == AGE_RETIRE;
      in_acq[i] = queue_valid[i] && !queue_window[i].first
                && queue_age[i] >= ACQ_OPEN && queue_age[i] <= ACQ_CLOSE;
      in_fwd[i] = queue_valid[i] && queue_age[i] >= FWD_OPEN && queue_age[i] <= FWD_CLOSE;
      in_bwd[i] = queue_valid[i] && queue_age[i] >= BWD_OPEN && queue_age[i] <= BWD_CLOSE;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_valid[i])
          queue_age[i] <= queue_age[i] + 9'd1;
        if (hit_retire[i] || (drop && queue_window[i].bank == drop_bank))
          queue_valid[i] <= 1'b0;
      end

      if (window_start && window_live) begin
        queue_valid[wr_ptr] <= 1'b1;
        queue_age[wr_ptr] <= AGE_FIRST;
        queue_window[wr_ptr] <= {sector_start, 1'b0, new_bank, ram_count, 6'd0};
      end

      if ((accept && !next_window || sector_end) && !sector_dropped)
        queue_window[capture_entry] <= capture_window;
    end
  end

  // Acquisition reads, from the window's last step. We take the first address
  // straight from the queue, because n is final only one cycle before.
  window_t    acq_window;
  logic       acq_active;
  logic [5:0] acq_addr_q;
  logic [1:0] acq_ram_q;

  assign acq_window = pick(hit_acq_read, queue_window);
  assign acq_rd = |hit_acq_read || acq_active;
  assign acq_addr = |hit_acq_read ? acq_window.last_step : acq_addr_q;
  assign acq_ram = |hit_acq_read ? acq_window.ram : acq_ram_q;
  assign acq_history = acq_ram - 2'd1;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      acq_active <= 1'b0;
    end else if (|hit_acq_read) begin
      acq_active <= acq_window.last_step != 6'd0;
      acq_addr_q <= acq_window.last_step - 6'd1;
      acq_ram_q <= acq_window.ram;
      acq_bank <= acq_window.bank;
    end else if (acq_active) begin
      acq_addr_q <= acq_addr_q - 6'd1;
      acq_active <= acq_addr_q != 6'd0;
    end
  end

  // Forward reads, all 64 steps of the slot
  window_t    fwd_window;
  logic       fwd_active;
  logic       fwd_first;
  logic       fwd_bank;

  assign fwd_window = pick(hit_fwd_read, queue_window);
  assign fwd_rd = fwd_active;
  assign fwd_zero = fwd_first && fwd_addr == 6'd0;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      fwd_active <= 1'b0;
    end else if (|hit_fwd_read) begin
      fwd_active <= 1'b1;
      fwd_addr <= '0;
      fwd_ram <= fwd_window.ram;
      fwd_first <= fwd_window.first;
      fwd_bank <= fwd_window.bank;
    end else if (fwd_active) begin
      fwd_addr <= fwd_addr + 6'd1;
      fwd_active <= fwd_addr != 6'd63;
    end
  end

  // Alpha writes, address j at edge t(w) + 139 + j
  logic alpha_wr_active;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      alpha_wr_active <= 1'b0;
    end else if (|hit_alpha_write) begin
      alpha_wr_active <= 1'b1;
      alpha_wr_addr <= '0;
      alpha_wr_sel <= alpha_wr_window.ram[0];
    end else if (alpha_wr_active) begin
      alpha_wr_addr <= alpha_wr_addr + 6'd1;
      alpha_wr_active <= alpha_wr_addr != 6'd63;
    end
  end

  // Backward prior reads
  window_t    prior_window;
  logic       prior_active;

  assign prior_window = pick(hit_prior_read, queue_window);
  assign prior_rd = prior_active;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      prior_active <= 1'b0;
    end else if (|hit_prior_read) begin
      prior_active <= 1'b1;
      prior_addr <= prior_window.last_step;
      prior_ram <= prior_window.ram;
    end else if (prior_active) begin
      prior_addr <= prior_addr - 6'd1;
      prior_active <= prior_addr != 6'd0;
    end
  end

  // Backward alpha reads
  window_t    alpha_rd_window;
  logic       alpha_rd_active;
  logic       alpha_rd_bank;

  assign alpha_rd_window = pick(hit_alpha_read, queue_window);
  assign alpha_rd = alpha_rd_active;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      alpha_rd_active <= 1'b0;
    end else if (|hit_alpha_read) begin
      alpha_rd_active <= 1'b1;
      alpha_rd_addr <= alpha_rd_window.last_step;
      alpha_rd_sel <= alpha_rd_window.ram[0];
      alpha_rd_bank <= alpha_rd_window.bank;
    end else if (alpha_rd_active) begin
      alpha_rd_addr <= alpha_rd_addr - 6'd1;
      alpha_rd_active <= alpha_rd_addr != 6'd0;
    end
  end

  // Two sectors on different banks can come only two steps apart, while a
  // step uses its coefficients up to two cycles after a unit samples it. Each
  // select therefore moves at the edge where the new window's first step
  // enters the unit's first register, and no unit may use them earlier.
  logic [1:0] fwd_bank_q;
  logic [2:0] fwd_join_q;
  logic [1:0] bwd_bank_q;

  always_ff @(posedge clk) begin
    fwd_bank_q <= {fwd_bank_q[0], fwd_bank};
    fwd_bmu_bank <= fwd_bank_q[1];
    fwd_join_q <= {fwd_join_q[1:0], fwd_bmu_bank};
    bwd_bank_q <= {bwd_bank_q[0], alpha_rd_bank};
    bwd_bank <= bwd_bank_q[1];
  end

  assign fwd_join_bank = fwd_join_q[2];

  // Recursion events
  assign acq_init = |hit_acq_init;
  assign fwd_init = |hit_fwd_init;
  assign boundary_load = |hit_boundary;
  assign bwd_init = |hit_bwd_init;
  assign bwd_init_window = pick(hit_bwd_init, queue_window);
  assign bwd_from_boundary = !bwd_init_window.last;

  // Bank checks
  assign drop_check = |hit_drop;
  assign drop_window = pick(hit_drop, queue_window);
  assign drop_bank = drop_window.bank;
  assign release_en = |hit_release;
  assign release_window = pick(hit_release, queue_window);
  assign release_bank = release_window.bank;

  // Clock gates stay open in reset and FLUSH so every pipeline clears
  assign en_acq = |in_acq || unit_rst;
  assign en_fwd = |in_fwd || unit_rst;
  assign en_bwd = |in_bwd || unit_rst;
  assign en_wr = sel_valid || slot_active || unit_rst;

  // Status
  logic [4:0] error_set;
  logic [4:0] error_clear;

  assign error_set = {drop, err_banks, err_spacing, err_nostart, err_wstart};
  assign error_clear = (w1c_pulse && aclk_first) ? w1c_mask : 5'd0;
  assign busy = capturing || |queue_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      errors <= '0;
      drop_count <= '0;
      sector_count <= '0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
      if (drop && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (sector_start)
        sector_count <= sector_count + 16'd1;
    end
  end

  // Queue invariants. capture_entry has no reset, so the spacing check reads
  // it only once a window start since the reset has set it. entry_set serves
  // the check alone.
  logic entry_set;

  always_ff @(posedge clk) begin
    if (core_rst)
      entry_set <= 1'b0;
    else if (!unit_rst && window_start)
      entry_set <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst && window_start && window_live) begin
      assert (!queue_valid[wr_ptr])
        else $error("det_seq: window queue overflow");
      assert (!entry_set || !queue_valid[capture_entry] || queue_age[capture_entry] >= 9'd65)
        else $error("det_seq: window starts less than 64 cycles apart");
    end
    if (!unit_rst) begin
      assert (at_most_one(hit_acq_read) && at_most_one(hit_fwd_read) && at_most_one(hit_prior_read)
              && at_most_one(hit_alpha_read) && at_most_one(hit_alpha_write))
        else $error("det_seq: two windows start one unit");
    end
  end

endmodule
