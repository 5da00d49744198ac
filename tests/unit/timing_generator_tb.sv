`timescale 1ns/1ps
// Timing generator: free-run frames after reset, the period clamp, commanded
// lines, blanking timed after a locked frame, silent frames and holds
module timing_generator_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] vactive = 12'd4;
  logic [11:0] fr_line_period = 12'd500;
  logic [11:0] fr_frame_lines = 12'd7;
  logic        free_running = 1'b1;
  logic        silent = 1'b0;
  logic        frame_hold = 1'b0;
  logic        start_command = 1'b0;
  logic [11:0] start_line = '0;
  logic        start_pattern = 1'b0;
  logic        blanking;
  logic        holding;
  logic        frame_due;
  logic        line_start;
  logic        frame_start;
  logic [9:0]  pattern_row;
  logic        line_pattern;

  timing_generator dut (
    .clk(clk), .rst_n(rst_n),
    .vactive(vactive), .fr_line_period(fr_line_period), .fr_frame_lines(fr_frame_lines),
    .free_running(free_running), .silent(silent), .frame_hold(frame_hold),
    .start_command(start_command), .start_line(start_line), .start_pattern(start_pattern),
    .blanking(blanking), .holding(holding), .frame_due(frame_due),
    .line_start(line_start), .frame_start(frame_start), .pattern_row(pattern_row),
    .line_pattern(line_pattern)
  );

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;
  longint starts [$];
  int rows [$];
  int frames [$];
  longint dues [$];

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
    if (line_start) begin
      starts.push_back(cycle);
      rows.push_back(int'(pattern_row));
      frames.push_back(int'(frame_start));
    end
    if (frame_start && !line_start) begin
      errors++;
      $display("ERROR: frame start without line start");
    end
    if (frame_due) dues.push_back(cycle);
  end

  task automatic expect_start(int index, longint at, int row, bit first);
    if (index >= starts.size()) begin
      errors++;
      $display("ERROR: line start %0d missing", index);
    end else if (starts[index] != at || rows[index] != row || frames[index] != int'(first)) begin
      errors++;
      $display("ERROR: start %0d at %0d row %0d frame %0d, expected %0d %0d %0d", index, starts[index], rows[index], frames[index], at, row, first);
    end
  endtask

  task automatic command(int line, bit pattern);
    @(negedge clk);
    start_command = 1'b1;
    start_line = 12'(line);
    start_pattern = pattern;
    @(negedge clk);
    start_command = 1'b0;
  endtask

  longint base;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Reset: three blanking periods, then frames of four lines and three
    // blanking periods at the clamped period of 490
    fr_line_period = 12'd100;
    wait (starts.size() == 8);
    for (int f = 0; f < 2; f++) begin
      for (int l = 0; l < 4; l++) expect_start(4 * f + l, 3 * 490 + f * 7 * 490 + l * 490, l, l == 0);
    end
    if (!line_pattern) begin
      errors++;
      $display("ERROR: free-run lines without the pattern");
    end

    // Locked: commanded lines, then the blanking after the last one, then a hold
    @(negedge clk);
    free_running = 1'b0;
    starts.delete();
    rows.delete();
    frames.delete();
    dues.delete();
    wait (holding);
    command(0, 1'b0);
    repeat (600) @(negedge clk);
    command(1, 1'b0);
    repeat (700) @(negedge clk);
    command(3, 1'b0);
    repeat (100) @(negedge clk);
    if (blanking || holding || line_pattern) begin
      errors++;
      $display("ERROR: blanking before the last line, or pattern on commanded lines");
    end
    wait (holding);
    repeat (2) @(negedge clk);
    base = starts[0];
    expect_start(0, base, 0, 1'b1);
    expect_start(1, base + 602, 1, 1'b0);
    expect_start(2, base + 1304, 3, 1'b0);
    if (dues.size() != 2 || dues[1] != base + 1304 + 4 * 490) begin
      errors++;
      $display("ERROR: frame end at %0d, expected %0d", dues[dues.size() - 1], base + 1304 + 4 * 490);
    end
    if (starts.size() != 3) begin
      errors++;
      $display("ERROR: %0d line starts in the locked frame", starts.size());
    end

    // A free-run frame that ends ready to acquire runs silent, then holds
    dues.delete();
    starts.delete();
    command(2, 1'b0);
    free_running = 1'b1;
    frame_hold = 1'b1;
    wait (frame_due);
    @(negedge clk);
    silent = 1'b1;
    frame_hold = 1'b0;
    wait (holding);
    repeat (2) @(negedge clk);
    base = starts[0];
    if (starts.size() != 2 || dues.size() != 2 || dues[0] != base + 5 * 490 || dues[1] != base + 12 * 490) begin
      errors++;
      $display("ERROR: %0d strobes in the silent frame, frame ends at %0d and %0d", starts.size(), dues[0], dues[1]);
    end

    // A command ends the hold
    silent = 1'b0;
    starts.delete();
    rows.delete();
    frames.delete();
    command(0, 1'b1);
    wait (starts.size() == 2);
    expect_start(1, starts[0] + 490, 1, 1'b0);
    if (!line_pattern) begin
      errors++;
      $display("ERROR: no pattern after a pattern command");
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL");
    $finish;
  end

endmodule
