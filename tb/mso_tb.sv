// Self-checking top-level testbench of mso_top
`timescale 1ns/1ps
module mso_tb;
  import mso_model_pkg::*;
  import mso_tb_pkg::*;

  import mso_axi_pkg::*;
  import mso_test_pkg::*;

  mso_tb_if bus ();

  // Lanes
  logic lane_clk [8];
  logic [39:0] lane_data [8];

  // Scanout
  logic [59:0] so_data [SEGMENTS];
  logic [SEGMENTS-1:0] so_de;
  logic [SEGMENTS-1:0] so_ls;
  logic [SEGMENTS-1:0] so_fs;

  // Test
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Clock pins. In test mode every clock root takes scan_clk, so the bench's
  // core clock drives scan_clk and the functional clocks are held low: any
  // logic left on them stops.
  logic core_clk_pin;
  logic cfg_clk_pin;
  logic lane_clk_pin [8];

  assign core_clk_pin = bus.core_clk & !test_mode;
  assign cfg_clk_pin = bus.cfg_clk & !test_mode;
  assign scan_clk = bus.core_clk & test_mode;

  for (genvar i = 0; i < 8; i++) begin : g_lane_pin
    assign lane_clk_pin[i] = lane_clk[i] & !test_mode;
  end

  mso_top dut (
    .core_clk     (core_clk_pin),
    .cfg_clk      (cfg_clk_pin),
    .core_rst_n   (bus.core_rst_n),
    .cfg_rst_n    (bus.cfg_rst_n),
    .rxa_l0_clk   (lane_clk_pin[0]),
    .rxa_l0_data  (lane_data[0]),
    .rxa_l1_clk   (lane_clk_pin[1]),
    .rxa_l1_data  (lane_data[1]),
    .rxa_l2_clk   (lane_clk_pin[2]),
    .rxa_l2_data  (lane_data[2]),
    .rxa_l3_clk   (lane_clk_pin[3]),
    .rxa_l3_data  (lane_data[3]),
    .rxb_l0_clk   (lane_clk_pin[4]),
    .rxb_l0_data  (lane_data[4]),
    .rxb_l1_clk   (lane_clk_pin[5]),
    .rxb_l1_data  (lane_data[5]),
    .rxb_l2_clk   (lane_clk_pin[6]),
    .rxb_l2_data  (lane_data[6]),
    .rxb_l3_clk   (lane_clk_pin[7]),
    .rxb_l3_data  (lane_data[7]),
    .rxa_rst_n    (bus.rxa_rst_n),
    .rxb_rst_n    (bus.rxb_rst_n),
    .so0_data     (so_data[0]),
    .so0_de       (so_de[0]),
    .so0_ls       (so_ls[0]),
    .so0_fs       (so_fs[0]),
    .so1_data     (so_data[1]),
    .so1_de       (so_de[1]),
    .so1_ls       (so_ls[1]),
    .so1_fs       (so_fs[1]),
    .so2_data     (so_data[2]),
    .so2_de       (so_de[2]),
    .so2_ls       (so_ls[2]),
    .so2_fs       (so_fs[2]),
    .so3_data     (so_data[3]),
    .so3_de       (so_de[3]),
    .so3_ls       (so_ls[3]),
    .so3_fs       (so_fs[3]),
    .axi_awvalid  (bus.awvalid),
    .axi_awready  (bus.awready),
    .axi_awaddr   (bus.awaddr),
    .axi_wvalid   (bus.wvalid),
    .axi_wready   (bus.wready),
    .axi_wdata    (bus.wdata),
    .axi_wstrb    (bus.wstrb),
    .axi_bvalid   (bus.bvalid),
    .axi_bready   (bus.bready),
    .axi_bresp    (bus.bresp),
    .axi_arvalid  (bus.arvalid),
    .axi_arready  (bus.arready),
    .axi_araddr   (bus.araddr),
    .axi_rvalid   (bus.rvalid),
    .axi_rready   (bus.rready),
    .axi_rdata    (bus.rdata),
    .axi_rresp    (bus.rresp),
    .sts_pll_trim (bus.sts_pll_trim),
    .sts_locked   (bus.sts_locked),
    .sts_freerun  (bus.sts_freerun),
    .sts_irq      (bus.sts_irq),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Segment s takes lanes 2(s mod 2) and 2(s mod 2)+1 of its link, and its
  // source drives their clocks too
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_source
    mso_segment_source #(.SEGMENT(s)) u_source (
      .lane0_clk  (lane_clk[2 * s]),
      .lane1_clk  (lane_clk[2 * s + 1]),
      .lane0_data (lane_data[2 * s]),
      .lane1_data (lane_data[2 * s + 1])
    );
  end

  mso_scanout_monitor u_monitor (
    .core_clk     (bus.core_clk),
    .core_rst_n   (bus.core_rst_n),
    .so_data      ({so_data[3], so_data[2], so_data[1], so_data[0]}),
    .so_de        (so_de),
    .so_ls        (so_ls),
    .so_fs        (so_fs),
    .sts_pll_trim (bus.sts_pll_trim),
    .sts_freerun  (bus.sts_freerun)
  );

  // Core and configuration clocks, rising edges together. In test mode the
  // core clock is scan_clk, and the configuration side runs on it too.
  task automatic run_clocks();
    #(core_period_ns / 2.0);
    forever begin
      bus.core_clk = 1;
      bus.cfg_clk = test_mode ? 1'b1 : ~bus.cfg_clk;
      #(core_period_ns / 2.0);
      bus.core_clk = 0;
      if (test_mode)
        bus.cfg_clk = 0;
      #(core_period_ns / 2.0);
    end
  endtask

  //--------------------------------------------------------------------------
  // Pin watchers for the test program

  // Known values once reset has acted and ended
  bit reset_acted;

  initial
    reset_acted = 0;

  always @(negedge bus.core_clk)
    if (!bus.core_rst_n)
      reset_acted = 1;
    else if (reset_acted && bus.cfg_rst_n
             && $isunknown({bus.sts_pll_trim, bus.sts_locked, bus.sts_freerun, bus.sts_irq, bus.awready,
                            bus.wready, bus.bvalid, bus.arready, bus.rvalid}))
      fail("status or AXI output unknown after reset");

  // No answer without a question
  always @(posedge bus.cfg_clk) begin
    if (bus.cfg_rst_n && bus.bvalid && !bus.awaiting_write)
      fail("write response with no write outstanding");
    if (bus.cfg_rst_n && bus.rvalid && !bus.awaiting_read)
      fail("read response with no read outstanding");
  end

  // A master forgets its accesses on its own reset
  always @(negedge bus.cfg_rst_n) begin
    bus.awaiting_write = 0;
    bus.awaiting_read = 0;
  end

  // Has sts_locked moved since the core reset, and do watched bits hold
  logic [3:0] locked_last;
  logic irq_last;
  logic [15:0] trim_last;
  bit locked_departed;

  initial begin
    lock_changed = 0;
    locked_last = 4'd0;
    locked_watch_mask = 4'd0;
    locked_watch_value = 4'd0;
    locked_departed = 0;
    irq_last = 0;
    trim_last = 16'h8000;
  end

  always @(negedge bus.core_clk) begin
    if (!bus.core_rst_n) begin
      lock_changed = 0;
      locked_last = bus.sts_locked;
    end else if (bus.sts_locked != locked_last) begin
      lock_changed = 1;
      locked_last = bus.sts_locked;
    end
    // Each departure from the watched value fails once
    if ((bus.sts_locked & locked_watch_mask) != (locked_watch_value & locked_watch_mask)) begin
      if (!locked_departed)
        fail($sformatf("sts_locked %04b, expected %04b under mask %04b", bus.sts_locked, locked_watch_value,
                       locked_watch_mask));
      locked_departed = 1;
    end else begin
      locked_departed = 0;
    end
  end

  // Edges of sts_irq and sts_pll_trim, and frame strobes, by core clock
  always @(negedge bus.core_clk) begin
    if (bus.sts_irq != irq_last) begin
      if (bus.sts_irq)
        irq_rises.push_back(cycle_at($realtime));
      else
        irq_falls.push_back(cycle_at($realtime));
      irq_last = bus.sts_irq;
    end
    if (bus.sts_pll_trim != trim_last) begin
      trim_change_cycles.push_back(cycle_at($realtime));
      trim_change_values.push_back(bus.sts_pll_trim);
      trim_last = bus.sts_pll_trim;
    end
  end

  always @(posedge bus.core_clk) begin
    if (bus.core_rst_n && so_fs[0])
      frame_strobe_cycles.push_back(cycle_at($realtime));
    if (bus.core_rst_n && so_ls[0])
      line_strobe_cycles.push_back(cycle_at($realtime));
  end

  //--------------------------------------------------------------------------
  // Run control

  string test_name;

  initial begin
    mso_test test;
    real limit_us;

    // Resets fall just after time 0, so that they act from any start state
    bus.core_clk = 0;
    bus.cfg_clk = 0;
    bus.core_rst_n = 1;
    bus.cfg_rst_n = 1;
    bus.rxa_rst_n = 1;
    bus.rxb_rst_n = 1;
    bus.awvalid = 0;
    bus.awaddr = '0;
    bus.wvalid = 0;
    bus.wdata = '0;
    bus.wstrb = '0;
    bus.bready = 0;
    bus.arvalid = 0;
    bus.araddr = '0;
    bus.rready = 0;
    bus.awaiting_write = 0;
    bus.awaiting_read = 0;
    scan_en = 0;
    scan_in = '0;
    error_count = 0;
    sources_configured = 0;
    link_quiet[0] = 0;
    link_quiet[1] = 0;
    clear_logs();
    core_reset_assert.push_back(0.0);
    link_reset_assert[0].push_back(0.0);
    link_reset_assert[1].push_back(0.0);
    overflow_expected = 0;
    trim_check_enabled = 1;
    steady_rate_milli = 0;
    steady_rate_frames = 0;
    worst_latency = 0;
    offset_sum_ns = 0.0;
    offset_count = 0;
    timeouts_seen = 0;
    disabled_freerun_blank = 0;
    disabled_freerun_pattern = 0;
    for (int s = 0; s < SEGMENTS; s++)
      unexpected_blanks[s] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    limit_us = 1000.0;

    // Five starts of the sources with four draws each, and up to three
    // errors a draw, so that the log names every draw that fails
    if (test_name == "fix_reenable_boundary_sweep") begin
      limit_us = 4000.0;
      error_limit = 100;
    end
    void'($value$plusargs("error_limit=%d", error_limit));

    // Test mode from the start, on the 25 MHz scan clock
    test_mode = (test_name == "test_mode");
    if (test_mode) begin
      core_period_ns = SCAN_PERIOD_NS;
      limit_us = 5000.0;
    end else if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.692;
    end
    fork
      run_clocks();
    join_none
    #(0.1);
    bus.core_rst_n = 0;
    bus.cfg_rst_n = 0;
    bus.rxa_rst_n = 0;
    bus.rxb_rst_n = 0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        finish_run();
      end
      begin
        wait (error_count >= error_limit);
        finish_run();
      end
    join_none
    test = new(bus, test_name);
    test.run();
    finish_run();
  end

  task automatic finish_run();
    if (disabled_freerun_blank + disabled_freerun_pattern > 0)
      $display("NOTE: disabled segments in free-run showed %0d blank lines and %0d pattern lines",
               disabled_freerun_blank, disabled_freerun_pattern);
    $display("NOTE: run %s ended at %0.1f us", test_name, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
