`timescale 1ns/1ps
// Scan shift through all 20 chains of the routed top and its partitions
module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MAX_SHIFTS = 16384;
  localparam int MIN_WINDOW = 64;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mso_top dut (
    .core_clk   (1'b0),
    .cfg_clk    (1'b0),
    .rxa_l0_clk (1'b0),
    .rxa_l1_clk (1'b0),
    .rxa_l2_clk (1'b0),
    .rxa_l3_clk (1'b0),
    .rxb_l0_clk (1'b0),
    .rxb_l1_clk (1'b0),
    .rxb_l2_clk (1'b0),
    .rxb_l3_clk (1'b0),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .rxa_rst_n  (1'b1),
    .rxb_rst_n  (1'b1),
    .rxa_l0_data('0),
    .rxa_l1_data('0),
    .rxa_l2_data('0),
    .rxa_l3_data('0),
    .rxb_l0_data('0),
    .rxb_l1_data('0),
    .rxb_l2_data('0),
    .rxb_l3_data('0),
    .axi_awvalid(1'b0),
    .axi_awaddr ('0),
    .axi_wvalid (1'b0),
    .axi_wdata  ('0),
    .axi_wstrb  ('0),
    .axi_bready (1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr ('0),
    .axi_rready (1'b0),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int unknown_bits [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] applied [MAX_SHIFTS];
  logic [CHAINS-1:0] observed [MAX_SHIFTS];
  int shifts;
  int longest;
  int given;
  int pattern_seed;
  int failures;
  int unknown_at_start;
  logic strobe;
  string measured_text;
  string verdict;

  // Galois LFSR of x^32 + x^22 + x^2 + x + 1, one bit each shift
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // Smallest shift count d at which scan_out repeats scan_in, or -1
  function automatic int find_length(int chain);
    int t;
    for (int d = 0; d <= shifts - MIN_WINDOW; d++) begin
      t = d;
      while (t < shifts && observed[t][chain] === applied[t - d][chain])
        t++;
      if (t == shifts)
        return d;
    end
    return -1;
  endfunction

  initial begin
    // Expected lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given) || given < 1) begin
        $display("chain %0d: no expected length given", c);
        $display("SCAN FAIL");
        $fatal(1, "missing length");
      end
      expected[c] = given;
      if (expected[c] > longest)
        longest = expected[c];
    end
    if (!$value$plusargs("pattern_seed=%d", pattern_seed))
      pattern_seed = 1;

    // Fill, flush and a margin
    shifts = 2 * longest + MIN_WINDOW;
    if (shifts > MAX_SHIFTS) begin
      $display("longest chain %0d is beyond the bench's %0d shifts", longest, MAX_SHIFTS);
      $display("SCAN FAIL");
      $fatal(1, "chain too long");
    end

    // A start state for each chain, never zero
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9E37_79B9 * (c + 1) ^ pattern_seed;
      if (lfsr[c] == 0)
        lfsr[c] = 32'h1;
      repeat (64)
        lfsr[c] = lfsr_step(lfsr[c]);
    end

    // Shift cycles
    // We strobe scan_out before the rising edge, so a chain of n registers
    // shows a bit n strobes after it was applied. Falling-edge registers at
    // a chain's head take the bit at the end of the same cycle and keep that
    // count, and a lockup latch adds half a cycle and no strobe.
    for (int t = 0; t < shifts; t++) begin
      #10;
      observed[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        applied[t][c] = lfsr[c][0];
        lfsr[c] = lfsr_step(lfsr[c]);
      end
      scan_in = applied[t];
      #10 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    // Result of each chain
    unknown_at_start = 0;
    for (int c = 0; c < CHAINS; c++) begin
      strobe = observed[0][c];
      if ($isunknown(strobe))
        unknown_at_start++;
    end
    $display("scan_out unknown at the first strobe on %0d of %0d chains", unknown_at_start, CHAINS);
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      unknown_bits[c] = 0;
      for (int t = expected[c]; t < shifts; t++) begin
        strobe = observed[t][c];
        if ($isunknown(strobe))
          unknown_bits[c]++;
      end
      measured[c] = find_length(c);
      if (measured[c] < 0)
        measured_text = "none";
      else
        measured_text = $sformatf("%0d", measured[c]);
      if (measured[c] == expected[c] && unknown_bits[c] == 0) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        failures++;
      end
      $display("chain %2d  scan_in[%0d] -> scan_out[%0d]  expected %5d  measured %5s  unknown after flush %5d  %s",
               c, c, c, expected[c], measured_text, unknown_bits[c], verdict);
    end
    $display("%0d shifts, %0d of %0d chains failed", shifts, failures, CHAINS);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
