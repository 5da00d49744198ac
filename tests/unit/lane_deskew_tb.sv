// Unit test of lane_deskew: every skew within 16 symbols either way at several
// lane 1 clock phases, alignment checked on every output word, the reported
// skew, lane 1's in-step flag kept with its word, a skew change while
// aligned, a lane reset in mid-traffic, and a line start lost on one lane
`timescale 1ns / 1ps

module lane_deskew_tb;

  localparam real PERIOD = 7.407;
  localparam int LINE_SYMBOLS = 602;
  localparam int SR_EVERY = 3;

  logic        lane0_clk = 1'b0;
  logic        lane1_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [39:0] lane0_symbols_in = '0;
  logic [39:0] lane1_symbols_in = '0;
  logic        lane1_in_step_in = 1'b0;
  logic        lane1_in_step;
  logic [39:0] lane0_symbols;
  logic [39:0] lane1_symbols;
  logic        aligned;
  logic [4:0]  skew;

  lane_deskew dut (
    .lane0_clk       (lane0_clk),
    .lane0_rst_n     (lane_rst_n),
    .lane1_clk       (lane1_clk),
    .lane1_rst_n     (lane_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .lane0_symbols_in(lane0_symbols_in),
    .lane1_symbols_in(lane1_symbols_in),
    .lane1_in_step_in(lane1_in_step_in),
    .lane0_symbols   (lane0_symbols),
    .lane1_symbols   (lane1_symbols),
    .lane1_in_step   (lane1_in_step),
    .aligned         (aligned),
    .skew            (skew)
  );

  // Lane 1 runs at lane 0's period with a phase of its own
  real lane1_phase = 1.0;
  int  lane1_skew = 0;

  initial forever #(PERIOD / 2.0) lane0_clk = ~lane0_clk;

  initial begin
    #(lane1_phase);
    forever #(PERIOD / 2.0) lane1_clk = ~lane1_clk;
  end

  // Symbol p of the stream: a line start every LINE_SYMBOLS, else data that
  // names its own position, different on the two lanes
  // A line start replaced on one lane by a code error or a data symbol
  int lost_position = -1;
  int lost_lane = 0;
  bit lost_as_data = 1'b0;

  function automatic logic [9:0] symbol(input int p, input int lane);
    int offset;
    offset = p + 1000 * LINE_SYMBOLS;
    if (p == lost_position && lane == lost_lane) return lost_as_data ? {2'b00, 8'h3C} : {2'b10, 8'h00};
    if (offset % LINE_SYMBOLS == 0) begin
      return ((offset / LINE_SYMBOLS) % SR_EVERY == 0) ? {2'b01, mso_pkg::SYM_SR} : {2'b01, mso_pkg::SYM_BS};
    end
    return {2'b00, 8'(offset) ^ ((lane == 1) ? 8'hA5 : 8'h00)};
  endfunction

  function automatic logic [39:0] word(input int first, input int lane);
    for (int i = 0; i < 4; i++) word[10*i+:10] = symbol(first + i, lane);
  endfunction

  function automatic bit has_line_start(input logic [39:0] symbols);
    for (int i = 0; i < 4; i++) begin
      if (symbols[10*i+:10] == {2'b01, mso_pkg::SYM_BS} || symbols[10*i+:10] == {2'b01, mso_pkg::SYM_SR}) return 1'b1;
    end
    return 1'b0;
  endfunction

  int lane0_word = 0;
  int lane1_word = 0;

  always @(posedge lane0_clk) begin
    lane0_symbols_in <= #0.3 word(4 * lane0_word, 0);
    lane0_word <= lane0_word + 1;
  end

  // Lane 1's symbol j carries stream position j - lane1_skew, and its flag
  // bit 2 of the word's first position
  always @(posedge lane1_clk) begin
    lane1_symbols_in <= #0.3 word(4 * lane1_word - lane1_skew, 1);
    lane1_in_step_in <= #0.3 ((4 * lane1_word - lane1_skew + 1000 * LINE_SYMBOLS) >> 2) & 1;
    lane1_word <= lane1_word + 1;
  end

  // Output check while aligned
  int errors = 0;
  int checked = 0;
  int mismatches = 0;
  int flag_mismatches = 0;

  always @(posedge lane0_clk) begin
    if (aligned) begin
      checked++;
      for (int i = 0; i < 4; i++) begin
        logic [9:0] expected;
        expected = lane0_symbols[10*i+:10];
        if (!expected[8]) expected[7:0] = expected[7:0] ^ 8'hA5;
        if (lane1_symbols[10*i+:10] !== expected) mismatches++;
      end
      for (int i = 0; i < 4; i++) begin
        logic [7:0] first;
        if (!lane1_symbols[10*i+8]) begin
          first = (lane1_symbols[10*i+:8] ^ 8'hA5) - 8'(i);
          if (lane1_in_step !== first[2]) flag_mismatches++;
          break;
        end
      end
    end
  end

  // Lane 1 is written every clock and must never find the FIFO full
  always @(posedge lane1_clk) begin
    if (dut.u_lane1_fifo.write_ready && dut.u_lane1_fifo.write_full) begin
      $display("ERROR: lane 1 FIFO full");
      errors++;
    end
  end

  // Clocks without alignment while it is watched
  bit watch_aligned = 1'b0;
  int unaligned_clocks = 0;

  always @(posedge lane0_clk) begin
    if (watch_aligned && !aligned) unaligned_clocks++;
  end

  task automatic lines(input int count);
    repeat (count * LINE_SYMBOLS / 4) @(posedge lane0_clk);
  endtask

  task automatic expect_alignment(input string name, input int expected_skew, input int slack);
    int measured;
    mismatches = 0;
    flag_mismatches = 0;
    checked = 0;
    lines(4);
    measured = int'($signed(skew));
    if (!aligned || checked < 2 * LINE_SYMBOLS / 4 || mismatches != 0) begin
      $display("ERROR: %s: aligned %0d, %0d words checked, %0d symbols mismatched", name, aligned, checked,
               mismatches);
      errors++;
    end
    if (flag_mismatches != 0) begin
      $display("ERROR: %s: lane 1 in-step flag off its word %0d times", name, flag_mismatches);
      errors++;
    end
    if (measured < expected_skew - slack || measured > expected_skew) begin
      $display("ERROR: %s: skew reads %0d, expected %0d", name, measured, expected_skew);
      errors++;
    end
  endtask

  initial begin
    int    clamped;
    int    slack;
    real   phase_fraction;
    string name;

    void'($value$plusargs("phase=%f", lane1_phase));
    phase_fraction = lane1_phase / PERIOD;

    #40;
    @(negedge lane0_clk) lane_rst_n = 1'b1;

    // Every skew at this phase, where the physical skew is lane1_skew plus the phase
    for (int s = -19; s <= 16; s++) begin
      lane1_skew = s;
      if (s + 4.0 * phase_fraction > 16.0 || s + 4.0 * phase_fraction < -16.0) continue;
      // A skew that moves is found at the second line start that differs
      lines(3);
      clamped = (s > 15) ? 15 : (s < -16) ? -16 : s;
      // Near the edges of the lane 0 clock the FIFO may take one word more or less
      slack = (phase_fraction < 0.05 || phase_fraction > 0.95) ? 4 : 0;
      name = $sformatf("skew %0d phase %0.2f", s, phase_fraction);
      expect_alignment(name, clamped, slack);
    end

    // Lane reset in mid-traffic, then realignment
    lane1_skew = -9;
    lines(3);
    #3 lane_rst_n = 1'b0;
    #20;
    if (aligned) begin
      $display("ERROR: aligned during lane reset");
      errors++;
    end
    @(negedge lane0_clk) lane_rst_n = 1'b1;
    lines(2);
    expect_alignment("after lane reset", -9, (phase_fraction < 0.05 || phase_fraction > 0.95) ? 4 : 0);

    // Lane reset between two clock edges
    // The reset falls while the last tap of lane 0's delay line holds a line
    // start, with no edge inside it. Lane 0's next line start then comes two
    // words later and lane 1's 12 symbols after it, and that first pair must
    // be measured.
    do @(posedge lane0_clk); while (!has_line_start(lane0_symbols_in));
    repeat (3) @(posedge lane0_clk);
    #2 lane_rst_n = 1'b0;
    lane1_skew = 12;
    lane0_word = (LINE_SYMBOLS / 2) * (lane0_word / (LINE_SYMBOLS / 2) + 2) - 1;
    lane1_word = lane0_word;
    #1 lane_rst_n = 1'b1;
    repeat (3 * LINE_SYMBOLS / 8) @(posedge lane0_clk);
    slack = (phase_fraction < 0.05 || phase_fraction > 0.95) ? 4 : 0;
    if (!aligned || int'($signed(skew)) < 12 - slack || int'($signed(skew)) > 12) begin
      $display("ERROR: reset between clock edges: aligned %0d, skew %0d, 1.5 lines after the first line starts",
               aligned, $signed(skew));
      errors++;
    end
    expect_alignment("after a reset between clock edges", 12, slack);

    // A line start lost on lane 0 or lane 1, by a code error or a data
    // symbol, leaves the lanes aligned as they were
    for (int k = 0; k < 4; k++) begin
      int measured;
      lost_lane = k % 2;
      lost_as_data = k / 2;
      lost_position = LINE_SYMBOLS * ((4 * lane0_word) / LINE_SYMBOLS + 2);
      measured = int'($signed(skew));
      unaligned_clocks = 0;
      watch_aligned = 1'b1;
      lines(4);
      watch_aligned = 1'b0;
      name = $sformatf("line start lost on lane %0d as %s", lost_lane, lost_as_data ? "data" : "a code error");
      if (unaligned_clocks != 0 || int'($signed(skew)) != measured) begin
        $display("ERROR: %s: alignment lost for %0d clocks, skew %0d, was %0d", name, unaligned_clocks,
                 $signed(skew), measured);
        errors++;
      end
      lost_position = -1;
      expect_alignment(name, 12, slack);
    end

    $display("phase %0.3f ns, %0d errors", lane1_phase, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
