// Unit test of segment_status: every status word through the read port,
// error counts from both lanes with saturation and clear, sticky flags, the
// per-frame colour CRCs and counts, each domain's reset alone, and short
// resets of each side at many phases with edge monitors on each side
`timescale 1ns / 1ps

module segment_status_tb;

  import mso_pkg::*;

  logic                        lane0_clk = 1'b0;
  logic                        lane1_clk = 1'b0;
  logic                        core_clk = 1'b0;
  logic                        lane_rst_n = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic [2:0]                  lane0_code_errors = '0;
  logic [2:0]                  lane0_disparity_errors = '0;
  logic [2:0]                  lane1_code_errors = '0;
  logic [2:0]                  lane1_disparity_errors = '0;
  logic                        aligned = 1'b0;
  logic [4:0]                  skew = '0;
  logic                        msa_valid = 1'b0;
  logic                        framing_locked = 1'b0;
  logic [23:0]                 mvid = 24'h123456;
  logic [23:0]                 nvid = 24'h654321;
  logic [16:0]                 rate = 17'h1abcd;
  logic [31:0]                 msa_total = 32'h08ca1130;
  logic [31:0]                 msa_active = 32'h08700f00;
  logic                        pix_valid = 1'b0;
  logic [PAIR_BITS-1:0]        pix_pair = '0;
  logic                        pix_line_start = 1'b0;
  logic                        pix_frame_start = 1'b0;
  logic                        overflow_event = 1'b0;
  logic                        ctl_error_clear = 1'b0;
  logic [STATUS_ADDR_BITS-1:0] ctl_status_addr = '0;
  logic                        sts_locked;
  logic                        sts_error;
  logic [31:0]                 sts_status_data;

  segment_status dut (
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .lane0_clk             (lane0_clk),
    .lane0_rst_n           (lane_rst_n),
    .lane0_code_errors     (lane0_code_errors),
    .lane0_disparity_errors(lane0_disparity_errors),
    .aligned               (aligned),
    .skew                  (skew),
    .msa_valid             (msa_valid),
    .framing_locked        (framing_locked),
    .lane1_clk             (lane1_clk),
    .lane1_rst_n           (lane_rst_n),
    .lane1_code_errors     (lane1_code_errors),
    .lane1_disparity_errors(lane1_disparity_errors),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .mvid                  (mvid),
    .nvid                  (nvid),
    .rate                  (rate),
    .msa_total             (msa_total),
    .msa_active            (msa_active),
    .pix_valid             (pix_valid),
    .pix_pair              (pix_pair),
    .pix_line_start        (pix_line_start),
    .pix_frame_start       (pix_frame_start),
    .overflow_event        (overflow_event),
    .ctl_error_clear       (ctl_error_clear),
    .ctl_status_addr       (ctl_status_addr),
    .sts_locked            (sts_locked),
    .sts_error             (sts_error),
    .sts_status_data       (sts_status_data)
  );

  initial forever #3.7035 lane0_clk = ~lane0_clk;

  initial begin
    #2.1;
    forever #3.7035 lane1_clk = ~lane1_clk;
  end

  initial begin
    #0.7;
    forever #3.846 core_clk = ~core_clk;
  end

  int errors = 0;

  // Error injection, counted by the bench
  int   lane0_code_total = 0;
  int   lane0_disparity_total = 0;
  int   lane1_code_total = 0;
  int   lane1_disparity_total = 0;
  int   error_chance = 0;
  int   lane0_running = 0;
  int   lane1_running = 0;

  // Errors come from the decoder, whose first counts leave it three clocks after a reset
  always @(posedge lane0_clk) lane0_running = (lane_rst_n && core_rst_n) ? lane0_running + 1 : 0;
  always @(posedge lane1_clk) lane1_running = (lane_rst_n && core_rst_n) ? lane1_running + 1 : 0;

  always @(negedge lane0_clk) begin
    if (lane0_running >= 3 && $urandom_range(0, 99) < error_chance) begin
      lane0_code_errors <= 3'($urandom_range(0, 4));
      lane0_disparity_errors <= 3'($urandom_range(0, 4));
    end else begin
      lane0_code_errors <= '0;
      lane0_disparity_errors <= '0;
    end
    lane0_code_total += int'(lane0_code_errors);
    lane0_disparity_total += int'(lane0_disparity_errors);
  end

  always @(negedge lane1_clk) begin
    if (lane1_running >= 3 && $urandom_range(0, 99) < error_chance) begin
      lane1_code_errors <= 3'($urandom_range(0, 4));
      lane1_disparity_errors <= 3'($urandom_range(0, 4));
    end else begin
      lane1_code_errors <= '0;
      lane1_disparity_errors <= '0;
    end
    lane1_code_total += int'(lane1_code_errors);
    lane1_disparity_total += int'(lane1_disparity_errors);
  end

  task automatic clear_totals();
    lane0_code_total = 0;
    lane0_disparity_total = 0;
    lane1_code_total = 0;
    lane1_disparity_total = 0;
  endtask

  // Status read: address in one clock, data two clocks later. The bench
  // drives on the falling edge and samples just after the rising one.
  task automatic read_word(input int address, output logic [31:0] data);
    @(negedge core_clk);
    ctl_status_addr = 4'(address);
    @(negedge core_clk);
    ctl_status_addr = 4'($urandom());
    @(posedge core_clk);
    #0.1 data = sts_status_data;
  endtask

  task automatic expect_word(input int address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      $display("ERROR: %s: word %0d reads %h, expected %h", name, address, data, expected);
      errors++;
    end
  endtask

  function automatic logic [15:0] saturate(input int count);
    return (count > 65535) ? 16'hffff : 16'(count);
  endfunction

  task automatic expect_errors(input string name);
    expect_word(7, {saturate(lane0_disparity_total), saturate(lane0_code_total)}, name);
    expect_word(8, {saturate(lane1_disparity_total), saturate(lane1_code_total)}, name);
  endtask

  task automatic clear_errors();
    @(negedge core_clk);
    ctl_error_clear = 1'b1;
    clear_totals();
    @(negedge core_clk);
    ctl_error_clear = 1'b0;
  endtask

  // Pixel stream: lines of a header and pairs, with the bench's own CRCs
  logic [15:0] model_red = '0;
  logic [15:0] model_green = '0;
  logic [15:0] model_blue = '0;
  logic [15:0] frame_red = '0;
  logic [15:0] frame_green = '0;
  logic [15:0] frame_blue = '0;
  int          headers = 0;
  int          frames = 0;

  function automatic logic [15:0] crc_bits(input logic [15:0] crc, input logic [9:0] component);
    for (int i = 9; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ component[i]) ? 16'h8005 : 16'h0000);
    return crc;
  endfunction

  task automatic send_line(input int line, input int pairs);
    @(negedge core_clk);
    pix_valid = 1'b1;
    pix_line_start = 1'b1;
    pix_frame_start = (line == 0);
    pix_pair = {47'd0, line[0], 12'(line)};
    headers++;
    if (line == 0) begin
      if (frames > 0) begin
        frame_red = model_red;
        frame_green = model_green;
        frame_blue = model_blue;
      end
      model_red = '0;
      model_green = '0;
      model_blue = '0;
      frames++;
    end
    for (int p = 0; p < pairs; p++) begin
      logic [59:0] pair;
      pair = {$urandom(), $urandom()};
      if ($urandom_range(0, 4) == 0) begin
        @(negedge core_clk);
        pix_valid = 1'b0;
        pix_line_start = 1'b0;
        pix_frame_start = 1'b0;
        pix_pair = {$urandom(), $urandom()};
      end
      @(negedge core_clk);
      pix_valid = 1'b1;
      pix_line_start = 1'b0;
      pix_frame_start = 1'b0;
      pix_pair = pair;
      model_red = crc_bits(crc_bits(model_red, pair[29:20]), pair[59:50]);
      model_green = crc_bits(crc_bits(model_green, pair[19:10]), pair[49:40]);
      model_blue = crc_bits(crc_bits(model_blue, pair[9:0]), pair[39:30]);
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
  endtask

  // Edge monitors. The capture enables change only at core edges, and the
  // snapshot enables only at lane edges, or at once on their own side's
  // reset. A snapshot never changes while the core side captures it.
  realtime lane0_edge = -1.0;
  realtime lane1_edge = -1.0;
  realtime core_edge = -1.0;
  logic    monitoring = 1'b0;
  int      lane_edge_faults = 0;
  int      core_edge_faults = 0;
  int      snapshot_faults = 0;

  always @(posedge lane0_clk) lane0_edge = $realtime;
  always @(posedge lane1_clk) lane1_edge = $realtime;
  always @(posedge core_clk) core_edge = $realtime;

  always @(dut.capture[0] or dut.capture[1]) begin
    if (monitoring && $realtime != core_edge && core_rst_n) begin
      if (core_edge_faults < 5) $display("ERROR: capture changed between core edges at %0t", $realtime);
      core_edge_faults++;
    end
  end

  always @(dut.g_lane[0].snapshot) begin
    if (monitoring && $realtime != lane0_edge && lane_rst_n) begin
      if (lane_edge_faults < 5) $display("ERROR: lane 0 snapshot enable changed between lane edges at %0t", $realtime);
      lane_edge_faults++;
    end
  end

  always @(dut.g_lane[1].snapshot) begin
    if (monitoring && $realtime != lane1_edge && lane_rst_n) begin
      if (lane_edge_faults < 5) $display("ERROR: lane 1 snapshot enable changed between lane edges at %0t", $realtime);
      lane_edge_faults++;
    end
  end

  always @(dut.code_hold[0] or dut.disparity_hold[0] or dut.skew_hold or dut.skew_aligned) begin
    if (monitoring && dut.capture[0] && core_rst_n) begin
      if (snapshot_faults < 5) $display("ERROR: lane 0 snapshot changed while the core captures at %0t", $realtime);
      snapshot_faults++;
    end
  end

  always @(dut.code_hold[1] or dut.disparity_hold[1]) begin
    if (monitoring && dut.capture[1] && core_rst_n) begin
      if (snapshot_faults < 5) $display("ERROR: lane 1 snapshot changed while the core captures at %0t", $realtime);
      snapshot_faults++;
    end
  end

  // Late resolution. The first stage of the synchronizers that tell the lane
  // sides of a core reset keeps its old value at the first lane edge after it.
  logic late_resolution = 1'b0;

  always @(negedge core_rst_n) begin
    if (late_resolution) begin
      force dut.g_lane[0].u_core_running_sync.sync_meta = 1'b1;
      force dut.g_lane[1].u_core_running_sync.sync_meta = 1'b1;
      fork
        begin
          @(posedge lane0_clk);
          #0.1;
          release dut.g_lane[0].u_core_running_sync.sync_meta;
        end
        begin
          @(posedge lane1_clk);
          #0.1;
          release dut.g_lane[1].u_core_running_sync.sync_meta;
        end
      join
    end
  end

  // Short lane resets at 60 phases, 0.5, 3 and 9 ns wide, in a stream of
  // errors. The counts never fall and never pass the errors sent, since the
  // counts in flight at a reset may be lost.
  task automatic short_lane_resets();
    realtime widths [3] = '{0.5, 3.0, 9.0};
    logic [31:0] data;
    logic [15:0] last_counts [4];
    last_counts = '{default: '0};
    clear_errors();
    foreach (widths[w]) begin
      for (int step = 0; step < 60; step++) begin
        error_chance = 40;
        repeat (20) @(posedge lane0_clk);
        #(0.27 * step);
        lane_rst_n = 1'b0;
        #(widths[w]);
        lane_rst_n = 1'b1;
        repeat (20) @(posedge lane0_clk);
        error_chance = 0;
        repeat (30) @(posedge core_clk);
        for (int lane = 0; lane < 2; lane++) begin
          read_word(7 + lane, data);
          if (data[15:0] < last_counts[2 * lane] || data[31:16] < last_counts[2 * lane + 1]
              || int'(data[15:0]) > (lane ? lane1_code_total : lane0_code_total)
              || int'(data[31:16]) > (lane ? lane1_disparity_total : lane0_disparity_total)) begin
            $display("ERROR: short lane reset %0.1f ns wide, step %0d: lane %0d counts %h after %h, %0d and %0d sent",
                     widths[w], step, lane, data, {last_counts[2 * lane + 1], last_counts[2 * lane]},
                     lane ? lane1_code_total : lane0_code_total, lane ? lane1_disparity_total : lane0_disparity_total);
            errors++;
          end
          last_counts[2 * lane] = data[15:0];
          last_counts[2 * lane + 1] = data[31:16];
        end
      end
    end
  endtask

  // Short core resets at 60 phases, 0.5, 3 and 9 ns wide, in a stream of
  // errors that stops 10 lane clocks before the reset. The counts start from
  // 0 after the reset and hold no error from before it.
  task automatic short_core_resets();
    realtime widths [3] = '{0.5, 3.0, 9.0};
    foreach (widths[w]) begin
      for (int step = 0; step < 60; step++) begin
        error_chance = 40;
        repeat (20) @(posedge lane0_clk);
        error_chance = 0;
        repeat (10) @(posedge lane0_clk);
        #(0.27 * step);
        core_rst_n = 1'b0;
        #(widths[w]);
        core_rst_n = 1'b1;
        clear_totals();
        repeat (30) @(posedge core_clk);
        expect_errors($sformatf("short core reset %0.1f ns wide, step %0d", widths[w], step));
      end
    end
  endtask

  initial begin
    logic [31:0] data;

    #30;
    @(negedge lane0_clk) lane_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // Reset values and pass-through words
    expect_word(0, 32'h0, "state after reset");
    expect_word(1, {8'd0, mvid}, "MVID");
    expect_word(2, {8'd0, nvid}, "NVID");
    expect_word(3, {15'd0, rate}, "RATE");
    expect_word(9, msa_total, "MSA_TOTAL");
    expect_word(10, msa_active, "MSA_ACTIVE");
    for (int k = 12; k < 16; k++) expect_word(k, 32'h0, "unused word");

    // Lock levels and skew
    aligned = 1'b1;
    msa_valid = 1'b1;
    skew = 5'h13;
    repeat (40) @(posedge core_clk);
    if (sts_locked) begin
      $display("ERROR: locked without framing");
      errors++;
    end
    framing_locked = 1'b1;
    repeat (6) @(posedge core_clk);
    if (!sts_locked) begin
      $display("ERROR: not locked");
      errors++;
    end
    expect_word(0, 32'h00001307, "state when locked");

    // Error counts of both lanes
    error_chance = 30;
    repeat (3000) @(posedge lane0_clk);
    error_chance = 0;
    repeat (40) @(posedge core_clk);
    expect_errors("error counts");
    if (!sts_error) begin
      $display("ERROR: no sticky error");
      errors++;
    end
    expect_word(0, 32'h0000130f, "state with an error");

    // Clear, and errors across the clear
    clear_errors();
    repeat (40) @(posedge core_clk);
    expect_errors("after clear");
    if (sts_error) begin
      $display("ERROR: sticky error after clear");
      errors++;
    end

    // Saturation
    error_chance = 100;
    repeat (35000) @(posedge lane0_clk);
    error_chance = 0;
    repeat (40) @(posedge core_clk);
    expect_errors("saturated");
    clear_errors();
    repeat (40) @(posedge core_clk);

    // Elastic overflow: sticky, and a set wins over a clear
    @(negedge core_clk) overflow_event = 1'b1;
    @(negedge core_clk) overflow_event = 1'b0;
    repeat (3) @(posedge core_clk);
    expect_word(0, 32'h0000131f, "overflow");
    @(negedge core_clk);
    ctl_error_clear = 1'b1;
    @(negedge core_clk);
    ctl_error_clear = 1'b0;
    overflow_event = 1'b1;
    @(negedge core_clk);
    overflow_event = 1'b0;
    repeat (3) @(posedge core_clk);
    expect_word(0, 32'h0000131f, "overflow meeting a clear");
    clear_errors();
    repeat (3) @(posedge core_clk);
    expect_word(0, 32'h00001307, "overflow cleared");

    // Frames and colour CRCs
    for (int frame = 0; frame < 3; frame++) begin
      for (int line = 0; line < 4; line++) send_line(line, 40 + frame);
    end
    send_line(0, 3);
    repeat (3) @(posedge core_clk);
    expect_word(4, {16'd0, frame_red}, "CRC_R");
    expect_word(5, {16'd0, frame_green}, "CRC_G");
    expect_word(6, {16'd0, frame_blue}, "CRC_B");
    expect_word(11, {16'(frames), 16'(headers)}, "COUNTS");

    // Lane reset alone keeps the counts and drops the lock
    error_chance = 20;
    repeat (500) @(posedge lane0_clk);
    error_chance = 0;
    repeat (40) @(posedge core_clk);
    expect_errors("before lane reset");
    #1 lane_rst_n = 1'b0;
    aligned = 1'b0;
    framing_locked = 1'b0;
    msa_valid = 1'b0;
    repeat (10) @(posedge core_clk);
    if (sts_locked) begin
      $display("ERROR: locked during lane reset");
      errors++;
    end
    skew = '0;
    @(negedge lane0_clk) lane_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    expect_errors("after lane reset");
    expect_word(4, {16'd0, frame_red}, "CRC_R after lane reset");
    expect_word(0, 32'h00001308, "state after lane reset keeps the skew");
    skew = 5'h05;
    aligned = 1'b1;
    repeat (40) @(posedge core_clk);
    expect_word(0, 32'h0000050a, "state after realignment");

    // Errors as soon as the decoder delivers after the lane reset
    error_chance = 100;
    repeat (200) @(posedge lane0_clk);
    error_chance = 0;
    repeat (40) @(posedge core_clk);
    expect_errors("errors after lane reset");

    // Core reset alone clears every core register
    #1 core_rst_n = 1'b0;
    clear_totals();
    repeat (3) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    error_chance = 30;
    repeat (1000) @(posedge lane0_clk);
    error_chance = 0;
    repeat (40) @(posedge core_clk);
    expect_errors("after core reset");
    expect_word(4, 32'h0, "CRC_R after core reset");
    expect_word(11, 32'h0, "COUNTS after core reset");

    // Short resets of each side, then with the core reset seen a lane edge late
    monitoring = 1'b1;
    $display("test: short lane resets");
    short_lane_resets();
    $display("test: short core resets");
    short_core_resets();
    $display("test: short core resets, seen a lane edge late");
    late_resolution = 1'b1;
    short_core_resets();
    late_resolution = 1'b0;
    monitoring = 1'b0;
    if (lane_edge_faults != 0 || core_edge_faults != 0 || snapshot_faults != 0) begin
      $display("ERROR: short resets: %0d snapshot enable changes between lane edges, %0d capture changes between core edges, %0d snapshot changes in a capture",
               lane_edge_faults, core_edge_faults, snapshot_faults);
      errors++;
    end

    $display("%0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #12ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
