// The macro with free AXI side and SRAM outputs, and checks at every coefficient sample
module coef_reader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_i_valid,
  input  logic [3:0] lane_i_wstart
);

  moorhen_det #(.NCTX(4)) u_det (
    .clk           (clk),
    .aclk          (1'b0),
    .rst_n         (rst_n),
    .s_axi_aresetn (1'b0),
    .lane_i_valid  (lane_i_valid),
    .lane_i_wstart (lane_i_wstart),
    .lane_i_y0     ('0),
    .lane_i_y1     ('0),
    .lane_i_la0    ('0),
    .lane_i_la1    ('0),
    .lane_o_valid  (),
    .lane_o_wstart (),
    .lane_o_y0     (),
    .lane_o_y1     (),
    .lane_o_la0    (),
    .lane_o_la1    (),
    .llr_valid     (),
    .llr_le0       (),
    .llr_le1       (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Start: rst_n low for 8 clk edges, later free
  logic [3:0] clk_edges = '0;
  logic       reset_done;

  always_ff @(posedge clk) begin
    if (!reset_done)
      clk_edges <= clk_edges + 4'd1;
  end

  assign reset_done = clk_edges == 4'd8;

  always_comb begin
    if (!reset_done)
      assume (!rst_n);
  end

  // Window queue, banks and unit pipelines
  logic [4:0] queue_valid;
  logic [8:0] queue_age [5];
  logic [4:0] queue_first;
  logic [4:0] queue_last;
  logic [4:0] queue_bank;
  logic [2:0] wr_ptr;
  logic [6:0] since_start;
  logic [1:0] assigned;
  logic [1:0] bank_valid;

  for (genvar i = 0; i < 5; i++) begin : g_queue
    assign queue_valid[i] = u_det.u_seq.queue_valid[i];
    assign queue_age[i] = u_det.u_seq.queue_age[i];
    assign queue_first[i] = u_det.u_seq.queue_window[i].first;
    assign queue_last[i] = u_det.u_seq.queue_window[i].last;
    assign queue_bank[i] = u_det.u_seq.queue_window[i].bank;
  end

  assign wr_ptr = u_det.u_seq.wr_ptr;
  assign since_start = u_det.u_seq.since_start;
  assign assigned = u_det.u_banks.assigned;
  assign bank_valid = u_det.u_banks.valid;

  logic [10:1] acq_stage;
  logic [6:1]  fwd_stage;
  logic [3:1]  bwd_stage;

  assign acq_stage = {u_det.u_acq_join.out_valid, u_det.u_acq_join.valid_2, u_det.u_acq_join.valid_1,
                      u_det.u_acq_bmu.out_valid, u_det.u_acq_bmu.valid_2, u_det.u_acq_bmu.valid_1,
                      u_det.u_windows.acq_held, u_det.u_windows.acq_rd_q};
  assign fwd_stage = {u_det.u_fwd_join.valid_1,
                      u_det.u_fwd_bmu.out_valid, u_det.u_fwd_bmu.valid_2, u_det.u_fwd_bmu.valid_1,
                      u_det.u_windows.fwd_valid_q, u_det.u_windows.fwd_rd_q};
  assign bwd_stage = {u_det.u_bwd_join.valid_1, u_det.u_alphas.rd_valid, u_det.u_alphas.rd_q};

  // Delayed copies of the forward and backward bank selects, newest first
  logic [6:0] fwd_bank_line;
  logic [3:0] bwd_bank_line;

  assign fwd_bank_line = {u_det.fwd_join_bank, u_det.u_seq.fwd_join_q[1:0], u_det.fwd_bmu_bank,
                          u_det.u_seq.fwd_bank_q, u_det.u_seq.fwd_bank};
  assign bwd_bank_line = {u_det.bwd_bank, u_det.u_seq.bwd_bank_q, u_det.u_seq.alpha_rd_bank};

  // Queue order, 0 for the newest entry. Ages are compared in 10 bits,
  // because 32-bit arithmetic slows the induction step several times.
  logic [2:0] queue_order [5];
  logic [9:0] order_age [5];

  for (genvar i = 0; i < 5; i++) begin : g_order
    logic [3:0] sum;

    assign sum = 4'(wr_ptr) + 4'(4 - i);
    assign queue_order[i] = 3'((sum >= 4'd5) ? sum - 4'd5 : sum);
    assign order_age[i] = {1'b0, queue_order[i], 6'd0};
  end

  // A valid entry with its age in [low, high], optionally non-first and on a bank
  function automatic logic window_in(logic [9:0] low, logic [9:0] high, logic non_first, logic on_bank,
                                     logic bank);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (queue_valid[i] && 10'(queue_age[i]) >= low && 10'(queue_age[i]) <= high
          && !(non_first && queue_first[i]) && !(on_bank && queue_bank[i] != bank))
        found = 1'b1;
    end
    return found;
  endfunction

  // A first window at the acquisition's init age
  logic first_at_init;

  always_comb begin
    first_at_init = 1'b0;
    for (int i = 0; i < 5; i++)
      if (queue_valid[i] && queue_first[i] && queue_age[i] == 9'd75)
        first_at_init = 1'b1;
  end

  // Unit clock edges. The gate enables decode registers only, so a gated edge
  // follows exactly the cycles with the enable high.
  logic acq_edge;
  logic fwd_edge;
  logic bwd_edge;

  assign acq_edge = u_det.en_acq && !u_det.unit_rst;
  assign fwd_edge = u_det.en_fwd && !u_det.unit_rst;
  assign bwd_edge = u_det.en_bwd && !u_det.unit_rst;

  // No acquisition or forward edge since the last unit reset
  logic acq_fresh = 1'b0;
  logic fwd_fresh = 1'b0;

  always_ff @(posedge clk) begin
    if (u_det.unit_rst) begin
      acq_fresh <= 1'b1;
      fwd_fresh <= 1'b1;
    end else begin
      if (acq_edge)
        acq_fresh <= 1'b0;
      if (fwd_edge)
        fwd_fresh <= 1'b0;
    end
  end

  // Properties. A valid step samples the words of the unit's bank as it
  // leaves the first BMU stage (taps), the second BMU stage (mean) and the
  // first join stage (offsets, cross taps). The acquisition start metrics are
  // taken from the join output, which must then hold a valid step.
  always_comb begin
    if (reset_done) begin
      assert (!(acq_edge && u_det.u_acq_bmu.valid_1) || bank_valid[u_det.acq_bank]);
      assert (!(acq_edge && u_det.u_acq_bmu.valid_2) || bank_valid[u_det.acq_bank]);
      assert (!(acq_edge && u_det.u_acq_join.valid_1) || bank_valid[u_det.acq_bank]);
      assert (!(acq_edge && u_det.acq_init) || u_det.u_acq_join.out_valid);
      assert (!(fwd_edge && u_det.u_fwd_bmu.valid_1) || bank_valid[u_det.fwd_bmu_bank]);
      assert (!(fwd_edge && u_det.u_fwd_bmu.valid_2) || bank_valid[u_det.fwd_bmu_bank]);
      assert (!(fwd_edge && u_det.u_fwd_join.valid_1) || bank_valid[u_det.fwd_join_bank]);
      assert (!(bwd_edge && u_det.u_bwd_join.valid_1) || bank_valid[u_det.bwd_bank]);

      // No drop comes with the next window of a live sector, and no
      // acquisition lies between its init and its boundary copy while a
      // first window is at the init age
      assert (!(u_det.u_seq.drop_check && u_det.u_seq.next_window && !u_det.u_seq.sector_dropped));
      assert (!(first_at_init && window_in(10'd76, 10'd138, 1'b1, 1'b0, 1'b0)));

      // The acquisition is idle while its gate is closed, and its first edge
      // after a unit reset is at age 65 of the oldest non-first window. Until
      // its first edge after a unit reset, the forward unit sees no window
      // past age 129 and no alpha read.
      assert (u_det.en_acq || (acq_stage == '0 && !u_det.acq_rd && !u_det.acq_init && !u_det.boundary_load));
      assert (!acq_fresh || !window_in(10'd66, 10'd275, 1'b1, 1'b0, 1'b0));
      assert (!(acq_fresh && acq_edge) || window_in(10'd65, 10'd65, 1'b1, 1'b0, 1'b0));
      assert (!fwd_fresh || (!u_det.alpha_rd && !window_in(10'd130, 10'd275, 1'b0, 1'b0, 1'b0)));
    end
  end

  // Lemmas, proved with the properties
`ifndef PROPERTIES_ONLY
  always_comb begin
    if (reset_done) begin
      // Framing and window spacing
      assert (since_start >= 7'd1 && since_start <= 7'd64 && wr_ptr <= 3'd4);
      assert (!u_det.u_seq.slot_active
              || (u_det.u_seq.slot_pos != 6'd0 && since_start == 7'(u_det.u_seq.slot_pos)));
      assert (!(u_det.u_seq.capturing && !u_det.u_seq.slot_active) || since_start == 7'd64);
      if (u_det.u_seq.capturing && !u_det.u_seq.sector_dropped) begin
        assert (u_det.u_seq.capture_entry == ((wr_ptr == 3'd0) ? 3'd4 : wr_ptr - 3'd1));
        assert (queue_valid[u_det.u_seq.capture_entry]);
        assert (queue_bank[u_det.u_seq.capture_entry] == u_det.u_seq.capture_bank);
        assert (!queue_last[u_det.u_seq.capture_entry]);
        assert (queue_age[u_det.u_seq.capture_entry] == 9'(since_start) + 9'd1);
      end

      for (int i = 0; i < 5; i++) begin
        if (queue_valid[i]) begin
          // Age and order
          assert (queue_age[i] <= 9'd275);
          assert (10'(queue_age[i]) >= 10'(since_start) + 10'd1 + order_age[i]);
          for (int j = 0; j < 5; j++) begin
            if (queue_valid[j] && queue_order[j] > queue_order[i])
              assert (10'(queue_age[j]) >= 10'(queue_age[i]) + order_age[j] - order_age[i]);
          end

          // Windows of one sector, 64 cycles apart on one bank
          if (!queue_first[i] && queue_age[i] <= 9'd211) begin
            assert (queue_valid[(i + 4) % 5]);
            assert (queue_bank[(i + 4) % 5] == queue_bank[i]);
            assert (!queue_last[(i + 4) % 5]);
            assert (queue_age[(i + 4) % 5] == queue_age[i] + 9'd64);
          end
          if (!queue_last[i]) begin
            assert ((u_det.u_seq.capturing && !u_det.u_seq.sector_dropped
                     && u_det.u_seq.capture_entry == 3'(i))
                    || (queue_valid[(i + 1) % 5] && !queue_first[(i + 1) % 5]
                        && queue_bank[(i + 1) % 5] == queue_bank[i]
                        && queue_age[i] == queue_age[(i + 1) % 5] + 9'd64));
          end

          // Banks: held until the release, valid from the check
          if (queue_age[i] <= 9'd271 || !queue_last[i])
            assert (assigned[queue_bank[i]]);
          if ((queue_first[i] ? queue_age[i] >= 9'd128 : queue_age[i] >= 9'd65)
              && (queue_age[i] <= 9'd271 || !queue_last[i]))
            assert (bank_valid[queue_bank[i]]);
          for (int j = 0; j < 5; j++) begin
            if (j != i && queue_valid[j] && queue_bank[j] == queue_bank[i] && queue_age[j] > queue_age[i]
                && queue_last[j])
              assert (queue_age[j] >= 9'd272);
          end

          // First read of each window through the stages
          if (!queue_first[i]) begin
            for (int d = 1; d <= 10; d++) begin
              if (queue_age[i] == 9'(65 + d))
                assert (acq_stage[d]);
            end
          end
          if (queue_age[i] == 9'd130)
            assert (fwd_stage[1]);
          for (int d = 1; d <= 3; d++) begin
            if (queue_age[i] == 9'(202 + d))
              assert (bwd_stage[d]);
          end
        end
      end

      // Read controllers
      if (u_det.u_seq.acq_active) begin
        assert (window_in(10'd66, 10'd128 - 10'(u_det.u_seq.acq_addr_q), 1'b1, 1'b1, u_det.acq_bank));
      end
      if (u_det.u_seq.fwd_active) begin
        assert (window_in(10'd129 + 10'(u_det.fwd_addr), 10'd129 + 10'(u_det.fwd_addr), 1'b0, 1'b1,
                          u_det.u_seq.fwd_bank));
      end
      if (u_det.u_seq.alpha_rd_active) begin
        assert (window_in(10'd202, 10'd265 - 10'(u_det.alpha_rd_addr), 1'b0, 1'b1,
                          u_det.u_seq.alpha_rd_bank));
      end

      // Pipeline stages
      for (int d = 1; d <= 10; d++) begin
        if (acq_stage[d])
          assert (window_in(10'(65 + d), 10'(128 + d), 1'b1, 1'b1, u_det.acq_bank));
      end
      for (int d = 1; d <= 6; d++) begin
        if (fwd_stage[d])
          assert (window_in(10'(129 + d), 10'(192 + d), 1'b0, 1'b0, 1'b0));
      end
      for (int d = 1; d <= 3; d++) begin
        if (bwd_stage[d])
          assert (window_in(10'(202 + d), 10'(265 + d), 1'b0, 1'b0, 1'b0));
      end

      // Delayed bank selects
      for (int i = 0; i < 5; i++) begin
        for (int m = 0; m <= 6; m++) begin
          if (queue_valid[i] && queue_age[i] >= 9'(129 + m) && queue_age[i] <= 9'd200)
            assert (window_in(10'(129 + m), 10'(queue_age[i]), 1'b0, 1'b1, fwd_bank_line[m]));
        end
        for (int m = 0; m <= 3; m++) begin
          if (queue_valid[i] && queue_age[i] >= 9'(202 + m) && queue_age[i] <= 9'd268)
            assert (window_in(10'(202 + m), 10'(queue_age[i]), 1'b0, 1'b1, bwd_bank_line[m]));
        end
      end
    end
  end
`endif

endmodule
