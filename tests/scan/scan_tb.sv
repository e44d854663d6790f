// Scan shift through all eight chains of the moorhen_det netlist
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 5.0;

  logic       clk = 1'b0;
  logic       aclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional inputs are held at 0 and both resets inactive. With scan_en
  // high every flop takes SI and every clock gate is open.
  moorhen_det dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane_i_valid  ('0),
    .lane_i_wstart ('0),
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
    .s_axi_rready  (1'b0)
  );

  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit pattern [];

  initial begin
    int seed;
    int state;
    int longest;
    int pattern_length;
    int failures;
    string clock_name;

    // Chain lengths and inversions from the chain report
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no inversion count for chain %0d", chain);
        $finish;
      end
      inversions[chain] = value;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
    pattern_length = longest + 64;

    // Bit k of chain c is pattern[c * pattern_length + k]
    state = seed;
    pattern = new[CHAINS * pattern_length];
    for (int index = 0; index < CHAINS * pattern_length; index++)
      pattern[index] = $random(state);

    // Shift, one bit per chain and cycle. Bit k enters at rising edge k and
    // leaves the chain after rising edge k + length - 1.
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_length ? pattern[chain * pattern_length + cycle] : 1'b0;
      #(PERIOD / 2);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      aclk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < pattern_length) begin
          expected = pattern[chain * pattern_length + index] ^ (inversions[chain] % 2 == 1);
          compared[chain]++;
          if (scan_out[chain] !== expected)
            mismatches[chain]++;
        end
      end
    end

    // Results
    failures = 0;
    $display("chain  clock  length  inversions  compared  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = compared[chain] == pattern_length && mismatches[chain] == 0;
      clock_name = chain < 7 ? "clk" : "aclk";
      $display("%-5d  %-5s  %6d  %10d  %8d  %10d  %s", chain, clock_name, length[chain],
               inversions[chain], compared[chain], mismatches[chain], pass ? "PASS" : "FAIL");
      failures += !pass;
    end
    if (failures)
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS: %0d bits through each chain, seed %0d", pattern_length, seed);
    $finish;
  end

endmodule
