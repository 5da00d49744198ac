// Unit test of rate_recovery: the rate and the attributes in core for random
// and edge values of Mvid and Nvid, updates that meet a transfer, each side's
// reset alone, one capture a transfer, and short resets of each side at many
// phases of a transfer with edge monitors on each side
`timescale 1ns / 1ps

module rate_recovery_tb;

  logic        lane_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        msa_update = 1'b0;
  logic [23:0] mvid = '0;
  logic [23:0] nvid = '0;
  logic [15:0] htotal = '0;
  logic [15:0] vtotal = '0;
  logic [15:0] hactive = '0;
  logic [15:0] vactive = '0;
  logic [23:0] core_mvid;
  logic [23:0] core_nvid;
  logic [16:0] core_rate;
  logic [31:0] core_msa_total;
  logic [31:0] core_msa_active;

  rate_recovery dut (
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .msa_update     (msa_update),
    .mvid           (mvid),
    .nvid           (nvid),
    .htotal         (htotal),
    .vtotal         (vtotal),
    .hactive        (hactive),
    .vactive        (vactive),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_mvid      (core_mvid),
    .core_nvid      (core_nvid),
    .core_rate      (core_rate),
    .core_msa_total (core_msa_total),
    .core_msa_active(core_msa_active)
  );

  initial forever #3.7035 lane_clk = ~lane_clk;

  initial begin
    #1.3;
    forever #3.846 core_clk = ~core_clk;
  end

  int errors = 0;

  function automatic logic [16:0] expected_rate(input logic [23:0] m, input logic [23:0] n);
    logic [47:0] quotient;
    if (n == 0) return '0;
    quotient = ({24'd0, m} << 17) / {24'd0, n};
    return (quotient > 48'h1ffff) ? 17'h1ffff : quotient[16:0];
  endfunction

  task automatic send(input logic [23:0] m, input logic [23:0] n);
    @(posedge lane_clk);
    mvid <= m;
    nvid <= n;
    htotal <= m[15:0] ^ 16'h1234;
    vtotal <= n[15:0] ^ 16'h4321;
    hactive <= m[23:8];
    vactive <= n[23:8];
    msa_update <= 1'b1;
    @(posedge lane_clk);
    msa_update <= 1'b0;
  endtask

  task automatic check(input string name);
    logic [16:0] rate;
    rate = expected_rate(mvid, nvid);
    if (core_rate !== rate || core_mvid !== mvid || core_nvid !== nvid || core_msa_total !== {vtotal, htotal}
        || core_msa_active !== {vactive, hactive}) begin
      $display("ERROR: %s: M %h N %h gives rate %h, expected %h", name, mvid, nvid, core_rate, rate);
      errors++;
    end
  endtask

  // The core copy is 0 or one whole attribute set as the bench sends them
  task automatic check_whole(input string name);
    if ({core_mvid, core_nvid, core_rate, core_msa_total, core_msa_active} === '0) return;
    if (core_rate !== expected_rate(core_mvid, core_nvid) || core_msa_total !== {core_nvid[15:0] ^ 16'h4321,
        core_mvid[15:0] ^ 16'h1234} || core_msa_active !== {core_nvid[23:8], core_mvid[23:8]}) begin
      $display("ERROR: %s: core copy M %h N %h rate %h total %h active %h is no set sent", name, core_mvid,
               core_nvid, core_rate, core_msa_total, core_msa_active);
      errors++;
    end
  endtask

  // Edge monitors. The capture enable changes only at core edges, and the
  // load enable of the bank only at lane edges, or at once on their own
  // side's reset. The bank and the rate never change while the core side is
  // capturing them.
  realtime lane_edge = -1.0;
  realtime core_edge = -1.0;
  logic    monitoring = 1'b0;
  int      lane_edge_faults = 0;
  int      core_edge_faults = 0;
  int      bank_faults = 0;

  always @(posedge lane_clk) lane_edge = $realtime;
  always @(posedge core_clk) core_edge = $realtime;

  always @(dut.capture) begin
    if (monitoring && $realtime != core_edge && core_rst_n) begin
      if (core_edge_faults < 5) $display("ERROR: capture changed between core edges at %0t", $realtime);
      core_edge_faults++;
    end
  end

  always @(dut.load) begin
    if (monitoring && $realtime != lane_edge && lane_rst_n) begin
      if (lane_edge_faults < 5) $display("ERROR: bank load changed between lane edges at %0t", $realtime);
      lane_edge_faults++;
    end
  end

  always @(dut.mvid_hold or dut.nvid_hold or dut.total_hold or dut.active_hold or dut.quotient) begin
    if (monitoring && dut.capture && core_rst_n) begin
      if (bank_faults < 5) $display("ERROR: bank or rate changed while the core captures at %0t", $realtime);
      bank_faults++;
    end
  end

  // Late resolution. The first stage of the synchronizer that tells the lane
  // side of a core reset keeps its old value at the first lane edge after it.
  logic late_resolution = 1'b0;

  always @(negedge core_rst_n) begin
    if (late_resolution) begin
      force dut.u_core_running_sync.sync_meta = 1'b1;
      @(posedge lane_clk);
      #0.1;
      release dut.u_core_running_sync.sync_meta;
    end
  end

  // Short resets of one side at 60 phases of a transfer with the next set
  // waiting, 0.5, 3 and 9 ns wide. After a lane reset the core keeps a whole
  // set, the one before or one of the two in flight. After a core reset it
  // holds 0 or one of the two in flight, whole, and never the set before. A
  // new set then arrives whole.
  task automatic short_resets(input logic lane_side);
    realtime widths [3] = '{0.5, 3.0, 9.0};
    logic [23:0] previous_mvid;
    foreach (widths[w]) begin
      for (int step = 0; step < 60; step++) begin
        previous_mvid = core_mvid;
        send(24'd1000 + 24'(step), 24'd3000 + 24'(w));
        repeat (17) @(posedge lane_clk);
        send(24'd2000 + 24'(step), 24'd3000 + 24'(w));
        #(1.3 * step);
        if (lane_side) lane_rst_n = 1'b0;
        else core_rst_n = 1'b0;
        #(widths[w]);
        lane_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (60) @(posedge lane_clk);
        check_whole($sformatf("%s reset %0.1f ns wide, step %0d", lane_side ? "lane" : "core", widths[w], step));
        if (core_mvid !== (lane_side ? previous_mvid : '0) && core_mvid !== 24'd1000 + 24'(step)
            && core_mvid !== 24'd2000 + 24'(step)) begin
          $display("ERROR: %s reset %0.1f ns wide, step %0d: core copy M %h, before it %h", lane_side ? "lane" : "core",
                   widths[w], step, core_mvid, previous_mvid);
          errors++;
        end
        send_and_check(24'd500 + 24'(step), 24'd7000);
      end
    end
  endtask

  task automatic send_and_check(input logic [23:0] m, input logic [23:0] n);
    send(m, n);
    repeat (80) @(posedge lane_clk);
    check($sformatf("M %0d N %0d", m, n));
  endtask

  initial begin
    logic [23:0] m;
    logic [23:0] n;
    logic [31:0] total_before;

    #30;
    @(negedge lane_clk) lane_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (5) @(posedge lane_clk);

    // Edge values: the nominal rate, Nvid zero, Mvid at and above Nvid, extremes
    send_and_check(24'd60800, 24'd131072);
    send_and_check(24'd5, 24'd0);
    send_and_check(24'd0, 24'd0);
    send_and_check(24'd1000, 24'd1000);
    send_and_check(24'd1001, 24'd1000);
    send_and_check(24'd999, 24'd1000);
    send_and_check(24'hffffff, 24'hffffff);
    send_and_check(24'hfffffe, 24'hffffff);
    send_and_check(24'd1, 24'hffffff);
    send_and_check(24'd0, 24'd7);
    send_and_check(24'hffffff, 24'd1);

    // Random values
    repeat (300) begin
      n = 24'($urandom());
      m = 24'($urandom()) % (n + 24'd1);
      if ($urandom_range(0, 9) == 0) m = 24'($urandom());
      send_and_check(m, n);
    end

    // Updates that meet a division or a transfer: the last one wins
    repeat (50) begin
      send(24'($urandom()), 24'($urandom()));
      repeat ($urandom_range(0, 30)) @(posedge lane_clk);
      send(24'($urandom()) >> 1, 24'($urandom()) | 24'h800000);
      repeat (60) @(posedge lane_clk);
      check("update in flight");
    end

    // Lane reset alone keeps the core copy
    send_and_check(24'd12345, 24'd54321);
    repeat (3) @(posedge lane_clk);
    total_before = core_msa_total;
    #2 lane_rst_n = 1'b0;
    repeat (5) @(posedge lane_clk);
    @(negedge lane_clk) lane_rst_n = 1'b1;
    repeat (40) @(posedge lane_clk);
    if (core_msa_total !== total_before) begin
      $display("ERROR: lane reset changed the core copy");
      errors++;
    end

    // A lane reset in the middle of a division or transfer, then a new update
    for (int delay = 0; delay < 30; delay++) begin
      send(24'($urandom()), 24'($urandom()) | 24'h800000);
      repeat (delay) @(posedge lane_clk);
      #1 lane_rst_n = 1'b0;
      #20 lane_rst_n = 1'b1;
      repeat (4) @(posedge lane_clk);
      send_and_check(24'd777 + 24'(delay), 24'd1000);
    end

    // Core reset alone clears the core copy until the next update
    #2 core_rst_n = 1'b0;
    @(posedge core_clk);
    if (core_rate !== '0 || core_mvid !== '0) begin
      $display("ERROR: core reset left the core copy");
      errors++;
    end
    @(negedge core_clk) core_rst_n = 1'b1;
    send_and_check(24'd4242, 24'd9999);

    // Core reset in the middle of a transfer
    for (int delay = 0; delay < 30; delay++) begin
      send(24'($urandom()), 24'($urandom()) | 24'h800000);
      repeat (delay) @(posedge lane_clk);
      #1 core_rst_n = 1'b0;
      #20 core_rst_n = 1'b1;
      repeat (4) @(posedge lane_clk);
      send_and_check(24'd555 + 24'(delay), 24'd2000);
    end

    // Short resets of each side, then with the core reset seen a lane edge late
    monitoring = 1'b1;
    $display("test: short resets");
    short_resets(1'b1);
    short_resets(1'b0);
    $display("test: short core resets, seen a lane edge late");
    late_resolution = 1'b1;
    short_resets(1'b0);
    late_resolution = 1'b0;
    monitoring = 1'b0;
    if (lane_edge_faults != 0 || core_edge_faults != 0 || bank_faults != 0) begin
      $display("ERROR: short resets: %0d load changes between lane edges, %0d capture changes between core edges, %0d bank changes in a capture",
               lane_edge_faults, core_edge_faults, bank_faults);
      errors++;
    end

    $display("%0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // One capture a transfer
  // The core copy must load in the first clock of each request alone, so
  // that a later clock of the same request can never load a changed bank.
  logic capture_before = 1'b0;

  always @(posedge core_clk) begin
    if (dut.capture && capture_before) begin
      $display("ERROR: core copy loaded in two clocks of one request at %0t", $time);
      errors++;
    end
    capture_before <= dut.capture;
  end

  // Watchdog
  initial begin
    #8ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
