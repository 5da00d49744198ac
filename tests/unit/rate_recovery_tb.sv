// Unit test of rate_recovery: the rate and the attributes in core for random
// and edge values of Mvid and Nvid, updates that meet a transfer, each side's
// reset alone, and one capture a transfer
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
    #2ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
