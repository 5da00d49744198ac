// Self-checking top-level testbench of mso_top
`timescale 1ns/1ps
module mso_tb;
  import mso_model_pkg::*;
  import mso_tb_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic lane_clk [8];
  logic [39:0] lane_data [8];
  real core_period_ns;

  // Scanout and status
  logic [59:0] so_data [SEGMENTS];
  logic [SEGMENTS-1:0] so_de;
  logic [SEGMENTS-1:0] so_ls;
  logic [SEGMENTS-1:0] so_fs;
  logic [15:0] sts_pll_trim;
  logic [3:0] sts_locked;
  logic sts_freerun;
  logic sts_irq;

  // AXI
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Test
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mso_top dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .rxa_l0_clk   (lane_clk[0]),
    .rxa_l0_data  (lane_data[0]),
    .rxa_l1_clk   (lane_clk[1]),
    .rxa_l1_data  (lane_data[1]),
    .rxa_l2_clk   (lane_clk[2]),
    .rxa_l2_data  (lane_data[2]),
    .rxa_l3_clk   (lane_clk[3]),
    .rxa_l3_data  (lane_data[3]),
    .rxb_l0_clk   (lane_clk[4]),
    .rxb_l0_data  (lane_data[4]),
    .rxb_l1_clk   (lane_clk[5]),
    .rxb_l1_data  (lane_data[5]),
    .rxb_l2_clk   (lane_clk[6]),
    .rxb_l2_data  (lane_data[6]),
    .rxb_l3_clk   (lane_clk[7]),
    .rxb_l3_data  (lane_data[7]),
    .rxa_rst_n    (rxa_rst_n),
    .rxb_rst_n    (rxb_rst_n),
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
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .sts_pll_trim (sts_pll_trim),
    .sts_locked   (sts_locked),
    .sts_freerun  (sts_freerun),
    .sts_irq      (sts_irq),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Sources: segment s takes lanes 2(s mod 2) and 2(s mod 2)+1 of its link
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_source
    mso_segment_source #(.SEGMENT(s)) u_source (
      .lane0_clk  (lane_clk[2 * s]),
      .lane1_clk  (lane_clk[2 * s + 1]),
      .lane0_data (lane_data[2 * s]),
      .lane1_data (lane_data[2 * s + 1])
    );
  end

  mso_axi_master u_axi (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  mso_scanout_monitor u_monitor (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .so_data      ({so_data[3], so_data[2], so_data[1], so_data[0]}),
    .so_de        (so_de),
    .so_ls        (so_ls),
    .so_fs        (so_fs),
    .sts_pll_trim (sts_pll_trim),
    .sts_freerun  (sts_freerun)
  );

  // Core and configuration clocks, rising edges together
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.692;
    u_monitor.core_period_ns = core_period_ns;
    u_axi.cfg_period_ns = 2.0 * core_period_ns;
    #(core_period_ns / 2.0);
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(core_period_ns / 2.0);
      core_clk = 0;
      #(core_period_ns / 2.0);
    end
  end

  // Lane clocks from absolute edge times, so that 300 ppm offsets hold on average
  for (genvar i = 0; i < 8; i++) begin : g_lane_clock
    initial begin
      real first_edge;
      real period;
      longint edge_count;
      lane_clk[i] = 0;
      wait (sources_configured);
      period = lane_period_ns[i / 2];
      first_edge = lane0_phase_ns[i / 2] + ((i % 2 == 1) ? lane1_phase_ns[i / 2] : 0.0);
      edge_count = 0;
      #(first_edge - $realtime);
      forever begin
        lane_clk[i] = 1;
        #(first_edge + (real'(edge_count) + 0.5) * period - $realtime);
        lane_clk[i] = 0;
        edge_count++;
        #(first_edge + real'(edge_count) * period - $realtime);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Bench state

  string test_name;
  logic [31:0] ctrl_value;
  logic [31:0] irq_enable_value;
  int accesses_since_core_reset;
  real core_release_ns;

  initial begin
    core_rst_n = 0;
    cfg_rst_n = 0;
    rxa_rst_n = 0;
    rxb_rst_n = 0;
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ctrl_value = 32'h0000_00F0;
    irq_enable_value = 32'd0;
    accesses_since_core_reset = 0;
    core_release_ns = 0.0;
    error_count = 0;
    sources_configured = 0;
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
    for (int s = 0; s < SEGMENTS; s++)
      unexpected_blanks[s] = 0;
  end

  // Has sts_locked moved since the core reset
  bit lock_changed;
  logic [3:0] locked_last;

  initial begin
    lock_changed = 0;
    locked_last = 4'd0;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      lock_changed = 0;
      locked_last = sts_locked;
    end else if (sts_locked != locked_last) begin
      lock_changed = 1;
      locked_last = sts_locked;
    end
  end

  //--------------------------------------------------------------------------
  // Resets

  task automatic set_core_reset(bit value);
    core_rst_n = value;
    if (!value)
      core_reset_assert.push_back($realtime);
    else begin
      core_reset_release.push_back($realtime);
      core_release_ns = $realtime;
      ctrl_value = 32'h0000_00F0;
      irq_enable_value = 32'd0;
      accesses_since_core_reset = 0;
    end
  endtask

  task automatic set_link_reset(int link, bit value);
    if (link == 0)
      rxa_rst_n = value;
    else
      rxb_rst_n = value;
    if (!value)
      link_reset_assert[link].push_back($realtime);
    else
      link_reset_release[link].push_back($realtime);
  endtask

  //--------------------------------------------------------------------------
  // Register access

  task automatic apply_write_to_model(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] value;
    logic [31:0] mask;
    mask = register_write_mask(address);
    case (address)
      REG_CTRL: begin
        value = apply_strobes(ctrl_value, data, strobes) & mask;
        for (int s = 0; s < SEGMENTS; s++)
          if (value[4 + s] != ctrl_value[4 + s]) begin
            enable_change_ns[s].push_back($realtime);
            enable_value[s].push_back(value[4 + s]);
          end
        ctrl_value = value;
        if (strobes[1] && data[8]) begin
          commit_pending = 1;
          commit_time_ns = $realtime;
        end
      end
      REG_IRQ_ENABLE: irq_enable_value = apply_strobes(irq_enable_value, data, strobes) & mask;
      REG_PLL_TRIM: timing_shadow.pll_trim = int'(apply_strobes(32'(timing_shadow.pll_trim), data, strobes) & mask);
      REG_FR_LINE_PERIOD: timing_shadow.fr_line_period = int'(apply_strobes(32'(timing_shadow.fr_line_period), data, strobes) & mask);
      REG_FR_FRAME_LINES: timing_shadow.fr_frame_lines = int'(apply_strobes(32'(timing_shadow.fr_frame_lines), data, strobes) & mask);
      REG_VACTIVE: timing_shadow.vactive = int'(apply_strobes(32'(timing_shadow.vactive), data, strobes) & mask);
      REG_LOCK_DELAY: timing_shadow.lock_delay = int'(apply_strobes(32'(timing_shadow.lock_delay), data, strobes) & mask);
      REG_MIN_LINE_PERIOD: timing_shadow.min_line_period = int'(apply_strobes(32'(timing_shadow.min_line_period), data, strobes) & mask);
      REG_LINE_TIMEOUT: timing_shadow.line_timeout = int'(apply_strobes(32'(timing_shadow.line_timeout), data, strobes) & mask);
      default: ;
    endcase
  endtask

  // Expected value of a read-write register from the model
  function automatic logic [31:0] model_register(logic [11:0] address);
    case (address)
      REG_CTRL: return ctrl_value;
      REG_IRQ_ENABLE: return irq_enable_value;
      REG_PLL_TRIM: return 32'(timing_shadow.pll_trim);
      REG_FR_LINE_PERIOD: return 32'(timing_shadow.fr_line_period);
      REG_FR_FRAME_LINES: return 32'(timing_shadow.fr_frame_lines);
      REG_VACTIVE: return 32'(timing_shadow.vactive);
      REG_LOCK_DELAY: return 32'(timing_shadow.lock_delay);
      REG_MIN_LINE_PERIOD: return 32'(timing_shadow.min_line_period);
      REG_LINE_TIMEOUT: return 32'(timing_shadow.line_timeout);
      default: return 32'd0;
    endcase
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit answered;
    logic [1:0] expected;
    u_axi.write(address, data, strobes, response, answered);
    if (!answered) begin
      fail($sformatf("write to 0x%03h got no response", address));
      return;
    end
    accesses_since_core_reset++;
    expected = register_exists(address) ? RESP_OKAY : RESP_SLVERR;
    if (response != expected)
      fail($sformatf("write to 0x%03h answered %0d, expected %0d", address, response, expected));
    if (u_axi.response_cycles > 16)
      fail($sformatf("write to 0x%03h took %0d cfg_clk cycles", address, u_axi.response_cycles));
    if (response == RESP_OKAY)
      apply_write_to_model(address, data, strobes);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    logic [1:0] expected;
    u_axi.read(address, data, response, answered);
    if (!answered) begin
      fail($sformatf("read of 0x%03h got no response", address));
      return;
    end
    accesses_since_core_reset++;
    expected = register_exists(address) ? RESP_OKAY : RESP_SLVERR;
    if (response != expected)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected));
    if (response != RESP_OKAY && data != 32'd0)
      fail($sformatf("read of 0x%03h answered SLVERR with data %08h", address, data));
    if (u_axi.response_cycles > 16)
      fail($sformatf("read of 0x%03h took %0d cfg_clk cycles", address, u_axi.response_cycles));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string name = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s 0x%03h reads %08h, expected %08h under mask %08h", name, address, data, expected, mask));
  endtask

  task automatic commit_timing();
    wait_line_start();
    wait_clocks(20);
    reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
  endtask

  //--------------------------------------------------------------------------
  // Waiting

  task automatic wait_clocks(int clocks);
    repeat (clocks) @(posedge core_clk);
  endtask

  task automatic wait_line_start(int limit = 20000);
    int seen;
    int waited;
    seen = line_starts;
    waited = 0;
    while (line_starts == seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("no line strobe");
        return;
      end
    end
  endtask

  task automatic wait_frame_start(int limit = 40000);
    int seen;
    int waited;
    seen = frames_started;
    waited = 0;
    while (frames_started == seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("no frame strobe");
        return;
      end
    end
  endtask

  // Wait for a given line of some frame, plus a few clocks
  task automatic wait_line(int line, int limit = 40000);
    int waited;
    waited = 0;
    do begin
      wait_line_start(limit);
      waited++;
    end while (current_line != line && waited < 64);
  endtask

  // Wait until the monitor has decided the mode of a new frame
  task automatic wait_frame_mode();
    wait_frame_start();
    wait_clocks(110);
  endtask

  task automatic wait_locked_frames(int count, int limit_frames = 12);
    int frames;
    frames = 0;
    while (locked_frames < count) begin
      wait_frame_mode();
      frames++;
      if (frames > limit_frames) begin
        fail($sformatf("only %0d locked frames after %0d frames", locked_frames, frames));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Sources

  // Default stream: nominal lane clocks, small lane skews, no segment skew
  task automatic default_sources(int vactive);
    real phases0 [SEGMENTS];
    real phases1 [SEGMENTS];
    int skews [SEGMENTS];
    phases0 = '{0.3, 2.1, 4.4, 6.2};
    phases1 = '{1.7, 5.9, 3.3, 0.9};
    skews = '{3, -5, 8, -1};
    for (int s = 0; s < SEGMENTS; s++) begin
      lane_period_ns[s] = 7.407;
      lane0_phase_ns[s] = phases0[s];
      lane1_phase_ns[s] = phases1[s];
      lane1_skew[s] = skews[s];
      segment_lead_ns[s] = 0.0;
    end
    line_period_ns = 519.0 * 7.407;
    source_vactive = vactive;
  endtask

  // Place the sources so that the leading segment's line 0 of a frame arrives
  // shortly after the first acquisition point, and start them
  task automatic start_sources(real reset_release_ns, int fr_frame_lines);
    real acquisition_ns;
    real lead;
    lead = 0.0;
    for (int s = 0; s < SEGMENTS; s++) begin
      mvid[s] = source_mvid(s);
      if (segment_lead_ns[s] > lead)
        lead = segment_lead_ns[s];
    end
    acquisition_ns = reset_release_ns + real'(3000 + fr_frame_lines * 500) * core_period_ns;
    source_origin_ns = acquisition_ns + 150.0 * core_period_ns - real'(2 * vtotal() + VBLANK_LINES) * line_period_ns + lead;
    sources_configured = 1;
  endtask

  // Check a read-only or reset register list
  task automatic check_reset_values();
    logic [11:0] addresses [$];
    addresses = '{REG_ID, REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_PLL_TRIM, REG_LINE_PERIOD,
                  REG_FRAME_COUNT, REG_FR_LINE_PERIOD, REG_FR_FRAME_LINES, REG_VACTIVE, REG_LOCK_DELAY,
                  REG_MIN_LINE_PERIOD, REG_LINE_TIMEOUT, REG_OVERFLOW_COUNT, 12'h040, 12'h044, 12'h048, 12'h04C};
    foreach (addresses[i])
      if (addresses[i] == REG_IRQ_STATUS)
        reg_check(REG_IRQ_STATUS, lock_changed ? 32'h0000_0020 : 32'd0, 32'hFFFF_FFFF,
                  "IRQ_STATUS after reset, with only sts_locked moving:");
      else
        reg_check(addresses[i], register_reset_value(addresses[i]), 32'hFFFF_FFFF, "reset value of");
    reg_check(REG_STATUS, 32'h0000_0001, 32'hFFFF_F00F, "STATUS after reset");
  endtask

  // Program small frames before the first frame start after a core reset,
  // and let the panel acquire the source at the end of the first free-run frame
  task automatic program_panel(int vactive, int fr_frame_lines, int line_timeout, bit stay_freerun);
    reg_write(REG_VACTIVE, vactive);
    reg_write(REG_FR_FRAME_LINES, fr_frame_lines);
    reg_write(REG_LINE_TIMEOUT, line_timeout);
    reg_write(REG_IRQ_ENABLE, 32'h0000_007F);
    reg_write(REG_CTRL, CTRL_SEG_ENABLE_ALL | CTRL_FREERUN | CTRL_COMMIT);
    wait_frame_start(4000);
    wait_clocks(20);
    if (!stay_freerun)
      reg_write(REG_CTRL, CTRL_SEG_ENABLE_ALL);
  endtask

  task automatic bring_up(int vactive, int fr_frame_lines, int line_timeout, bit check_resets = 1, bit stay_freerun = 0);
    real release_ns;
    release_ns = 100.3;
    start_sources(release_ns, fr_frame_lines);
    #(release_ns - $realtime);
    set_core_reset(1);
    cfg_rst_n = 1;
    #(200.0);
    set_link_reset(0, 1);
    set_link_reset(1, 1);
    if (check_resets)
      check_reset_values();
    program_panel(vactive, fr_frame_lines, line_timeout, stay_freerun);
  endtask

  //--------------------------------------------------------------------------
  // Register checks in traffic

  // Newest frame whose line 0 header a segment has surely delivered, -1000 if a header is near
  function automatic int delivered_frame(int segment, real time_ns);
    int frame;
    frame = -1000;
    for (int f = 0; f < 1000; f++) begin
      if (!line_log[segment].exists(line_key(f, 0)))
        continue;
      if (line_log[segment][line_key(f, 0)].start_time == 0.0)
        continue;
      if (line_log[segment][line_key(f, 0)].start_time < time_ns - 2000.0)
        frame = f;
      else if (line_log[segment][line_key(f, 0)].start_time < time_ns)
        return -1000;
    end
    return frame;
  endfunction

  task automatic check_segment_status(int segment, bit expect_error = 0, int lane0_errors = 0, int lane1_errors = 0);
    logic [31:0] data;
    logic [11:0] base;
    int frame;
    logic [47:0] crc;
    logic signed [4:0] deskew;
    base = REG_SEGMENT_STATUS + 12'(64 * segment);

    reg_read(base + 12'(4 * STATUS_STATE), data);
    if (data[2:0] != 3'b111)
      fail($sformatf("segment %0d STATE %08h: not locked, aligned and with attributes", segment, data));
    if (data[3] != expect_error)
      fail($sformatf("segment %0d STATE %08h: ERROR flag %0d, expected %0d", segment, data, data[3], expect_error));
    if (data[4])
      fail($sformatf("segment %0d STATE %08h: ELASTIC_OVERFLOW", segment, data));
    deskew = data[12:8];
    if (lane1_skew[segment] > -16 && lane1_skew[segment] < 16)
      if (int'(deskew) < lane1_skew[segment] - 4 || int'(deskew) > lane1_skew[segment] + 4)
        fail($sformatf("segment %0d deskew %0d symbols, lane 1 is %0d symbols late", segment, deskew, lane1_skew[segment]));

    reg_check(base + 12'(4 * STATUS_MVID), 32'(mvid[segment]), 32'hFFFF_FFFF, $sformatf("segment %0d MVID", segment));
    reg_check(base + 12'(4 * STATUS_NVID), 32'(NVID), 32'hFFFF_FFFF, $sformatf("segment %0d NVID", segment));
    reg_check(base + 12'(4 * STATUS_RATE), 32'(pair_rate(mvid[segment], NVID)), 32'hFFFF_FFFF,
              $sformatf("segment %0d RATE", segment));

    frame = delivered_frame(segment, $realtime);
    if (frame > 0 && frame_delivered(segment, frame - 1) && frame_delivered(segment, frame)) begin
      crc = segment_frame_crc(frame - 1, segment, source_vactive);
      reg_check(base + 12'(4 * STATUS_CRC_R), 32'(crc[15:0]), 32'hFFFF_FFFF, $sformatf("segment %0d CRC_R", segment));
      reg_check(base + 12'(4 * STATUS_CRC_G), 32'(crc[31:16]), 32'hFFFF_FFFF, $sformatf("segment %0d CRC_G", segment));
      reg_check(base + 12'(4 * STATUS_CRC_B), 32'(crc[47:32]), 32'hFFFF_FFFF, $sformatf("segment %0d CRC_B", segment));
    end

    reg_check(base + 12'(4 * STATUS_LANE0_ERRORS), 32'(lane0_errors), 32'hFFFF_FFFF,
              $sformatf("segment %0d LANE0_ERRORS", segment));
    reg_check(base + 12'(4 * STATUS_LANE1_ERRORS), 32'(lane1_errors), 32'hFFFF_FFFF,
              $sformatf("segment %0d LANE1_ERRORS", segment));
    reg_check(base + 12'(4 * STATUS_MSA_TOTAL), {16'(vtotal()), 16'(HTOTAL)}, 32'hFFFF_FFFF,
              $sformatf("segment %0d MSA_TOTAL", segment));
    reg_check(base + 12'(4 * STATUS_MSA_ACTIVE), {16'(source_vactive), 16'(COLUMNS_PER_SEGMENT)}, 32'hFFFF_FFFF,
              $sformatf("segment %0d MSA_ACTIVE", segment));
    for (int k = 12; k < 16; k++)
      reg_check(base + 12'(4 * k), 32'd0, 32'hFFFF_FFFF, $sformatf("segment %0d word %0d", segment, k));
  endtask

  // Headers and frames a segment sent between two times
  function automatic int headers_sent(int segment, real from_ns, real to_ns, bit frames_only);
    int count;
    int key;
    count = 0;
    if (line_log[segment].first(key))
      do begin
        if (line_log[segment][key].start_time > from_ns && line_log[segment][key].start_time <= to_ns)
          if (!frames_only || key % 4096 == 0)
            count++;
      end while (line_log[segment].next(key));
    return count;
  endfunction

  // COUNTS moves by the headers and frames sent since the last reading. A
  // reading is used only when no header was on its way at the time.
  logic [31:0] counts_last [SEGMENTS];
  real counts_time [SEGMENTS];
  bit counts_valid [SEGMENTS];

  task automatic check_counts(int segment, bit first);
    logic [31:0] data;
    int headers;
    int frames;
    real now;
    reg_read(REG_SEGMENT_STATUS + 12'(64 * segment + 4 * STATUS_COUNTS), data);
    now = $realtime;
    if (first)
      counts_valid[segment] = 0;
    if (headers_sent(segment, now - 1500.0, now - 50.0, 0) != 0)
      return;
    if (counts_valid[segment]) begin
      headers = headers_sent(segment, counts_time[segment] - 1500.0, now - 1500.0, 0);
      frames = headers_sent(segment, counts_time[segment] - 1500.0, now - 1500.0, 1);
      if (16'(data[15:0] - counts_last[segment][15:0]) != 16'(headers)
          || 16'(data[31:16] - counts_last[segment][31:16]) != 16'(frames))
        fail($sformatf("segment %0d COUNTS went from %08h to %08h, the source sent %0d headers and %0d frames",
                       segment, counts_last[segment], data, headers, frames));
    end
    counts_last[segment] = data;
    counts_time[segment] = now;
    counts_valid[segment] = 1;
  endtask

  task automatic check_panel_registers();
    logic [31:0] data;
    reg_read(REG_FRAME_COUNT, data);
    if (data != 32'(frames_started))
      fail($sformatf("FRAME_COUNT %0d, the scanout showed %0d frame strobes", data, frames_started));
    if (last_frame_crc_valid)
      for (int p = 0; p < SEGMENTS; p++)
        reg_check(REG_SCANOUT_CRC0 + 12'(4 * p), last_frame_crc[p], 32'hFFFF_FFFF, $sformatf("SCANOUT_CRC%0d", p));
    reg_read(REG_STATUS, data);
    if (data[0] != (current_mode == MODE_FREERUN))
      fail($sformatf("STATUS %08h: FREERUN_ACTIVE does not match the scanout mode", data));
    if (data[7:4] != sts_locked)
      fail($sformatf("STATUS %08h: SEG_LOCKED differs from sts_locked %04b", data, sts_locked));
  endtask

  // Frame that a segment's source is sending at a time
  function automatic int source_frame_at(int segment, real time_ns);
    real lines;
    lines = (time_ns - source_origin_ns + segment_lead_ns[segment]) / line_period_ns;
    return int'(lines - 0.5) / vtotal();
  endfunction

  task automatic inject(int segment, int frame, int vline, int position, int lane, inject_kind_t kind);
    injection_t request;
    request.frame = frame;
    request.vline = vline;
    request.position = position;
    request.lane = lane;
    request.kind = kind;
    injections[segment].push_back(request);
  endtask

  // sts_locked bits under watch must hold their value
  logic [3:0] locked_watch_mask;
  logic [3:0] locked_watch_value;

  initial begin
    locked_watch_mask = 4'd0;
    locked_watch_value = 4'd0;
  end

  always @(negedge core_clk)
    if ((sts_locked & locked_watch_mask) != (locked_watch_value & locked_watch_mask))
      fail($sformatf("sts_locked %04b, expected %04b under mask %04b", sts_locked, locked_watch_value, locked_watch_mask));

  task automatic check_irq(logic [31:0] expected, logic [31:0] mask, string name);
    reg_check(REG_IRQ_STATUS, expected, mask, name);
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ_STATUS, 32'h0000_007F);
  endtask

  // Poll STATUS until the panel leaves free-run, noting whether ACQUIRING showed
  task automatic wait_acquired(output bit acquiring_seen, input int limit_reads = 400);
    logic [31:0] data;
    acquiring_seen = 0;
    for (int i = 0; i < limit_reads; i++) begin
      reg_read(REG_STATUS, data);
      if (data[1]) begin
        acquiring_seen = 1;
        if (!data[0])
          fail($sformatf("STATUS %08h: ACQUIRING without FREERUN_ACTIVE", data));
      end
      if (!data[0])
        return;
    end
    fail("the panel did not leave free-run");
  endtask

  // Core clock count of a time: edge k rises at (k + 1/2) periods
  function automatic longint cycle_at(real time_ns);
    return longint'($rtoi((time_ns - 0.5 * core_period_ns + 0.01) / core_period_ns));
  endfunction

  // Edges of sts_irq and sts_pll_trim, and frame strobes, by core clock
  logic irq_last;
  logic [15:0] trim_last;
  longint irq_rises [$];
  longint irq_falls [$];
  longint frame_strobe_cycles [$];
  longint trim_change_cycles [$];
  logic [15:0] trim_change_values [$];

  initial begin
    irq_last = 0;
    trim_last = 16'h8000;
  end

  always @(negedge core_clk) begin
    if (sts_irq != irq_last) begin
      if (sts_irq)
        irq_rises.push_back(cycle_at($realtime));
      else
        irq_falls.push_back(cycle_at($realtime));
      irq_last = sts_irq;
    end
    if (sts_pll_trim != trim_last) begin
      trim_change_cycles.push_back(cycle_at($realtime));
      trim_change_values.push_back(sts_pll_trim);
      trim_last = sts_pll_trim;
    end
  end

  always @(posedge core_clk)
    if (core_rst_n && so_fs[0])
      frame_strobe_cycles.push_back(cycle_at($realtime));

  // Wait until a number of frame strobes have been seen, and 30 clocks more
  task automatic wait_strobes(int count);
    while (frame_strobe_cycles.size() < count)
      @(posedge core_clk);
    wait_clocks(30);
  endtask

  // Wait until the next configuration clock edge is the given core clock or the one after
  task automatic wait_until_cycle(longint target);
    real time_ns;
    time_ns = (real'(target) - 0.25) * core_period_ns;
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    real offset_default;
    real offset_zero;
    default_sources(4);
    bring_up(4, 5, 2600);
    wait_locked_frames(1);
    for (int s = 0; s < SEGMENTS; s++)
      check_counts(s, 1);

    // Locked frames with register checks in the middle of each
    for (int frame = 0; frame < 3; frame++) begin
      wait_line(1);
      if (sts_locked != 4'hF || sts_freerun)
        fail($sformatf("sts_locked %04b, sts_freerun %0d in locked traffic", sts_locked, sts_freerun));
      check_panel_registers();
      for (int s = 0; s < SEGMENTS; s++) begin
        check_segment_status(s);
        check_counts(s, 0);
      end
      reg_check(REG_IRQ_STATUS, (frame == 0) ? 32'h0000_0061 : 32'h0000_0001, 32'h0000_007F, "IRQ_STATUS in locked traffic");
      if (!sts_irq)
        fail("sts_irq low with enabled events pending");
      clear_irq();
    end

    // Line start against the source: LOCK_DELAY 8, then 0
    wait_frame_start();
    offset_sum_ns = 0.0;
    offset_count = 0;
    wait_frame_start();
    offset_default = offset_sum_ns / real'(offset_count);
    reg_write(REG_LOCK_DELAY, 0);
    commit_timing();

    // The frame start that applies the commit waited with the old delay
    wait_frame_start();
    wait_frame_start();
    offset_sum_ns = 0.0;
    offset_count = 0;
    wait_frame_start();
    offset_zero = offset_sum_ns / real'(offset_count);
    $display("NOTE: line start %0.1f clocks after the last segment's data at LOCK_DELAY 8, %0.1f at 0",
             offset_default / core_period_ns, offset_zero / core_period_ns);
    if ((offset_default - offset_zero) / core_period_ns < 7.0 || (offset_default - offset_zero) / core_period_ns > 9.0)
      fail("LOCK_DELAY of 8 does not delay the line start by 8 clocks");

    if (steady_rate_frames < 2)
      fail("fewer than two steady locked frames for the throughput figure");
    $display("FIGURE pairs_per_kilocycle %0d", steady_rate_milli / 1000);
    $display("FIGURE line_start_latency %0d", worst_latency);
  endtask

  // Segment clocks 300 ppm apart, lane 1 16 symbols early or late at both
  // phase extremes, segments two lines apart, line starts at the latest
  task automatic run_crossing();
    int lead_clocks;
    int lock_delay;
    default_sources(8);
    for (int s = 0; s < SEGMENTS; s++) begin
      lane_period_ns[s] = 7.407 * (1.0 + 300.0e-6 * real'(s));
      lane1_skew[s] = (s < 2) ? 16 : -16;
      lane1_phase_ns[s] = (s % 2 == 0) ? 0.05 : lane_period_ns[s] - 0.05;
    end
    segment_lead_ns[0] = 0.0;
    segment_lead_ns[1] = 0.6 * line_period_ns;
    segment_lead_ns[2] = 1.3 * line_period_ns;
    if (!$value$plusargs("lead_clocks=%d", lead_clocks))
      lead_clocks = 0;
    if (!$value$plusargs("lock_delay=%d", lock_delay))
      lock_delay = 16;
    // Segment 0 completes each line on lane 1, 16 symbols after lane 0, so
    // segment 3 leads it by exactly two lines at the later lanes
    segment_lead_ns[3] = 2.0 * line_period_ns - 16.0 * symbol_period_ns(0) + real'(lead_clocks) * core_period_ns;
    bring_up(8, 9, 2600);
    reg_write(REG_LOCK_DELAY, lock_delay);
    commit_timing();
    wait_locked_frames(1);
    for (int s = 0; s < SEGMENTS; s++)
      check_counts(s, 1);
    for (int frame = 0; frame < 3; frame++) begin
      wait_line(3);
      check_panel_registers();
      for (int s = 0; s < SEGMENTS; s++) begin
        check_segment_status(s);
        check_counts(s, 0);
      end
      reg_check(REG_OVERFLOW_COUNT, 32'd0, 32'hFFFF_FFFF, "OVERFLOW_COUNT");
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      logic [31:0] data;
      reg_read(REG_SEGMENT_STATUS + 12'(64 * s), data);
      $display("NOTE: segment %0d lane 1 %0d symbols late, STATE deskew field %0d", s, lane1_skew[s],
               $signed(data[12:8]));
    end
  endtask

  // Source lines 2 % longer than the panel's free-run lines
  task automatic run_line_rate();
    logic [31:0] data;
    real expected;
    real first;
    real last;
    int frame;
    default_sources(9);
    line_period_ns = 530.0 * 7.407;
    bring_up(9, 10, 2600);
    wait_locked_frames(2);
    for (int check = 0; check < 2; check++) begin
      wait_line(8);
      wait_clocks(200);
      frame = current_source_frame;
      first = line_log[0][line_key(frame, 0)].start_time;
      last = line_log[0][line_key(frame, 8)].start_time;
      expected = (last - first) / core_period_ns;
      reg_read(REG_LINE_PERIOD, data);
      $display("NOTE: LINE_PERIOD %0d, source %0.1f core clocks over 8 lines", data, expected);
      if (real'(data) < expected - 2.0 || real'(data) > expected + 2.0)
        fail($sformatf("LINE_PERIOD %0d, the source's 8 lines take %0.1f core clocks", data, expected));
    end
    offset_sum_ns = 0.0;
    offset_count = 0;
    first = last_frame_start_ns;
    wait_frame_mode();
    if (current_mode != MODE_LOCKED)
      fail("the panel left the source");
  endtask

  // Locked to free-run and back through CTRL.FREERUN
  task automatic run_freerun();
    bit acquiring_seen;
    int locked_before;
    default_sources(4);
    bring_up(4, 5, 2600);
    wait_locked_frames(1);
    clear_irq();

    // FREERUN in the middle of a locked frame
    wait_line(1);
    reg_write(REG_CTRL, ctrl_value | CTRL_FREERUN);
    locked_before = locked_frames;
    wait_frame_mode();
    if (current_mode != MODE_FREERUN)
      fail("the panel did not go to free-run after the locked frame");
    if (locked_frames != locked_before)
      fail("a locked frame started after CTRL.FREERUN");
    if (!sts_freerun)
      fail("sts_freerun low in free-run");
    check_irq(32'h0000_0041, 32'h0000_0047, "IRQ_STATUS after the change to free-run");
    check_panel_registers();

    // Free-run line periods: 495, then 400 acting as 490
    reg_write(REG_FR_LINE_PERIOD, 495);
    commit_timing();
    wait_frame_mode();
    wait_frame_mode();
    reg_write(REG_FR_LINE_PERIOD, 400);
    commit_timing();
    wait_frame_mode();
    wait_frame_mode();
    check_panel_registers();
    reg_check(REG_FR_LINE_PERIOD, 400, 32'hFFFF_FFFF, "FR_LINE_PERIOD");
    reg_write(REG_FR_LINE_PERIOD, 500);
    commit_timing();
    wait_frame_mode();
    clear_irq();

    // Back to the source
    wait_line(1);
    reg_write(REG_CTRL, ctrl_value & ~CTRL_FREERUN);
    wait_acquired(acquiring_seen);
    if (!acquiring_seen)
      $display("NOTE: STATUS.ACQUIRING not seen while the panel acquired");
    wait_locked_frames(locked_before + 2);
    check_irq(32'h0000_0041, 32'h0000_0047, "IRQ_STATUS after the change to locked");
    check_panel_registers();
    for (int s = 0; s < SEGMENTS; s++)
      check_segment_status(s);
  endtask

  // Coding and disparity errors, a damaged line, a missed line period, lost lock
  task automatic run_errors();
    int frame;
    logic [31:0] data;
    default_sources(4);
    bring_up(4, 5, 2600);
    wait_locked_frames(1);
    clear_irq();
    wait_line(1);
    frame = source_frame_at(0, $realtime) + 2;

    // Errors in blanking symbols of segment 1
    for (int i = 0; i < 3; i++)
      inject(1, frame, 1, 20 + 20 * i, 0, INJECT_CODE_ERROR);
    for (int i = 0; i < 2; i++)
      inject(1, frame, 2, 20 + 10 * i, 1, INJECT_DISPARITY_ERROR);

    // BE of line 2 lost on lane 0 of segment 2; BS of line 1 dropped on segment 3
    inject(2, frame, VBLANK_LINES + 2, BE_POSITION, 0, INJECT_CODE_ERROR);
    inject(3, frame, VBLANK_LINES + 1, 0, 2, INJECT_DROP_CONTROL);
    locked_watch_mask = 4'hF;
    locked_watch_value = 4'hF;

    while (source_frame_at(0, $realtime) <= frame)
      wait_line_start();
    wait_line(1);
    locked_watch_mask = 4'h0;
    check_segment_status(0);
    check_segment_status(1, 1, 3, 2 << 16);
    check_segment_status(2, 1, 1, 0);
    check_segment_status(3);
    reg_read(REG_STATUS, data);
    if (data[11:8] != 4'b0110)
      fail($sformatf("STATUS %08h: SEG_ERROR should be 0110", data));
    check_irq(32'h0000_0009, 32'h0000_007F, "IRQ_STATUS after coding errors");

    // ERROR_CLEAR
    reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
    wait_clocks(20);
    for (int s = 0; s < SEGMENTS; s++)
      check_segment_status(s);
    reg_check(REG_STATUS, 32'd0, 32'h0000_0F00, "STATUS.SEG_ERROR after ERROR_CLEAR");
    reg_check(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after ERROR_CLEAR");
    check_irq(32'h0000_0008, 32'h0000_0008, "IRQ_STATUS.SEGMENT_ERROR stays until cleared");
    clear_irq();

    // Two missed line periods in a row on segment 0, shown on free-run timing
    wait_line(1);
    reg_write(REG_CTRL, ctrl_value | CTRL_FREERUN);
    wait_frame_mode();
    frame = source_frame_at(0, $realtime) + 1;
    inject(0, frame, VBLANK_LINES + 1, 0, 2, INJECT_DROP_CONTROL);
    inject(0, frame, VBLANK_LINES + 2, 0, 2, INJECT_DROP_CONTROL);
    while (line_log[0].exists(line_key(frame, 3)) == 0 || line_log[0][line_key(frame, 3)].start_time == 0.0)
      wait_clocks(50);
    if (sts_locked[0])
      fail("segment 0 still locked after two missed line periods");
    reg_read(REG_STATUS, data);
    if (data[7:4] != 4'b1110)
      fail($sformatf("STATUS %08h: SEG_LOCKED should be 1110", data));
    reg_read(REG_SEGMENT_STATUS, data);
    if (data[0])
      fail($sformatf("segment 0 STATE %08h: LOCKED after two missed line periods", data));
    repeat (8)
      wait_line_start();
    if (sts_locked != 4'hF)
      fail($sformatf("sts_locked %04b: segment 0 did not lock again", sts_locked));
    check_irq(32'h0000_0020, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE");

    // Back to the source
    reg_write(REG_CTRL, ctrl_value & ~CTRL_FREERUN);
    wait_locked_frames(locked_frames + 2);
  endtask

  // One link's source lost in mid-frame: time-out, blank lines, free-run
  task automatic run_source_loss();
    int locked_before;
    int timeouts_before;
    default_sources(4);
    bring_up(4, 5, 2600);
    wait_locked_frames(1);
    clear_irq();
    wait_line(1);
    wait_clocks(200);
    timeouts_before = timeouts_seen;
    locked_before = locked_frames;
    source_stop_ns[2] = $realtime;
    source_stop_ns[3] = $realtime;
    wait_frame_mode();
    if (timeouts_seen != timeouts_before + 1)
      fail("no line timeout after the source was lost");
    if (current_mode != MODE_FREERUN)
      fail("the panel did not go to free-run after the time-out");
    if (sts_locked != 4'b0011)
      fail($sformatf("sts_locked %04b after link B lost its source", sts_locked));
    check_irq(32'h0000_0065, 32'h0000_0067, "IRQ_STATUS after the time-out");
    check_panel_registers();
    wait_frame_mode();
    if (locked_frames != locked_before)
      fail("the panel left free-run without link B");

    // The source comes back and the panel acquires it again
    source_stop_ns[2] = 0.0;
    source_stop_ns[3] = 0.0;
    wait_locked_frames(locked_before + 2);
    for (int s = 0; s < SEGMENTS; s++)
      check_segment_status(s);
  endtask

  // A segment a little more than two lines ahead overflows its line RAMs
  task automatic run_overflow();
    logic [31:0] data;
    default_sources(8);
    segment_lead_ns[3] = 2.0 * line_period_ns + 50.0 * core_period_ns;
    overflow_expected = 1;
    bring_up(8, 9, 2600);
    wait_locked_frames(3);

    // Read in the vertical blanking, once every overflowed line has been shown
    wait_line(7);
    wait_clocks(600);
    reg_read(REG_OVERFLOW_COUNT, data);
    $display("NOTE: OVERFLOW_COUNT %08h, blank lines of segments %0d %0d %0d %0d", data,
             unexpected_blanks[0], unexpected_blanks[1], unexpected_blanks[2], unexpected_blanks[3]);
    if (unexpected_blanks[3] == 0)
      fail("segment 3 never overflowed");
    if (data != {8'(unexpected_blanks[3]), 8'(unexpected_blanks[2]), 8'(unexpected_blanks[1]), 8'(unexpected_blanks[0])})
      fail($sformatf("OVERFLOW_COUNT %08h does not count the blank lines", data));
    if (unexpected_blanks[0] + unexpected_blanks[1] + unexpected_blanks[2] != 0)
      fail("a segment other than the leading one lost lines");
    check_irq(32'h0000_0002, 32'h0000_0002, "IRQ_STATUS.LINE_OVERFLOW");
    if (!sts_irq)
      fail("sts_irq low with LINE_OVERFLOW pending and enabled");
    reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
    wait_clocks(20);
    reg_check(REG_OVERFLOW_COUNT, 32'd0, 32'hFFFF_FFFF, "OVERFLOW_COUNT after ERROR_CLEAR");
  endtask

  // Configuration and core resets alone, in traffic
  task automatic cfg_reset_pulse();
    @(posedge cfg_clk);
    #(3.3);
    cfg_rst_n = 0;
    repeat (4) begin
      @(posedge cfg_clk);
      #(0.5);
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI handshake signals high during the configuration reset");
    end
    #(5.1);
    cfg_rst_n = 1;
  endtask

  task automatic check_timing_registers();
    logic [11:0] addresses [$];
    addresses = '{REG_CTRL, REG_IRQ_ENABLE, REG_FR_LINE_PERIOD, REG_FR_FRAME_LINES, REG_VACTIVE,
                  REG_LOCK_DELAY, REG_MIN_LINE_PERIOD, REG_LINE_TIMEOUT};
    foreach (addresses[i])
      reg_check(addresses[i], model_register(addresses[i]), 32'hFFFF_FFFF, "register after reset of another domain:");
  endtask

  // A configuration reset with the FRAME_START bit set and a W1C of it as the
  // last access: the bit must stay set, and the first read answer its own address
  task automatic cfg_reset_without_access();
    logic [31:0] data;
    logic [1:0] response;
    bit accepted;
    bit answered;
    int falls;
    reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    wait_line_start();
    wait_clocks(200);
    reg_write(REG_IRQ_STATUS, 32'h0000_0001);
    wait_frame_start();
    wait_clocks(30);
    if (!sts_irq)
      fail("FRAME_START did not set after its clear");
    falls = irq_falls.size();
    cfg_reset_pulse();
    u_axi.request_read(REG_ID, accepted);
    if (accepted)
      u_axi.await_read_response(data, response, answered);
    if (!accepted || !answered || response != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("first read after the configuration reset answered %0d with %08h", response, data));
    wait_clocks(100);
    if (irq_falls.size() != falls)
      fail("FRAME_START cleared after the configuration reset: an access was made that no master asked for");
    reg_check(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001, "IRQ_STATUS.FRAME_START after the configuration reset");
  endtask

  task automatic run_reset_core_cfg();
    logic [31:0] data;
    logic [31:0] trim_before;
    logic [1:0] response;
    bit accepted;
    bit answered;
    real reset_ns;
    int frames_before;
    default_sources(4);
    bring_up(4, 5, 2600);
    wait_locked_frames(1);
    reg_write(REG_PLL_TRIM, 32'h0000_1111);

    // Configuration reset with a write under way: no answer, the panel goes on
    wait_line(1);
    frames_before = locked_frames;
    u_axi.request_write(REG_PLL_TRIM, 32'h0000_2222, 4'hF, accepted);
    cfg_reset_pulse();
    u_axi.request_read(REG_ID, accepted);
    if (accepted)
      u_axi.await_read_response(data, response, answered);
    if (!accepted || !answered || response != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("read in the first cycle after the configuration reset answered %0d with %08h", response, data));
    reg_read(REG_PLL_TRIM, data);
    if (data != 32'h1111 && data != 32'h2222)
      fail($sformatf("PLL_TRIM %08h after a write abandoned by the configuration reset", data));
    timing_shadow.pll_trim = int'(data);
    check_timing_registers();
    wait_frame_mode();
    if (current_mode != MODE_LOCKED || locked_frames != frames_before + 1)
      fail("the panel did not go on through the configuration reset");

    // Configuration reset with nothing under way, at both toggle parities
    cfg_reset_without_access();
    reg_read(REG_ID, data);
    cfg_reset_without_access();
    check_timing_registers();
    reg_write(REG_IRQ_ENABLE, 32'h0000_007F);

    // Core reset with a write under way: SLVERR, then reset values
    wait_line(1);
    u_axi.request_write(REG_PLL_TRIM, 32'h0000_3333, 4'hF, accepted);
    reset_ns = $realtime;
    @(negedge core_clk);
    set_core_reset(0);
    u_axi.await_write_response(response, answered);
    if (!answered)
      fail("write under way at the core reset got no answer");
    else if (response != RESP_SLVERR && u_axi.response_time_ns > reset_ns + 2.0 * core_period_ns)
      fail($sformatf("write under way at the core reset answered %0d, expected SLVERR", response));
    repeat (6) begin
      @(posedge cfg_clk);
      #(0.5);
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI ready high while the core is in reset");
    end
    #(2.7);
    set_core_reset(1);
    if (sts_pll_trim != 16'h8000)
      fail($sformatf("sts_pll_trim %04h after core reset", sts_pll_trim));
    reg_write(REG_VACTIVE, 4);
    reg_check(REG_VACTIVE, 4, 32'hFFFF_FFFF, "VACTIVE written in the first cycle after the core reset");
    timing_shadow = timing_reset_values();
    timing_shadow.vactive = 4;
    program_panel(4, 5, 2600, 1);

    // Core reset with nothing under way, at both toggle parities: no access
    // lost, none made again
    for (int parity = 0; parity < 2; parity++) begin
      wait_line(0);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0055);
      if (parity == 1)
        reg_read(REG_ID, data);
      wait_clocks(50);
      @(negedge core_clk);
      set_core_reset(0);
      wait_clocks(5);
      #(1.3);
      set_core_reset(1);
      reg_check(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE read in the first cycle after the core reset");
      check_reset_values();
      program_panel(4, 5, 2600, parity == 0);
    end
    wait_locked_frames(2, 24);
    check_panel_registers();
  endtask

  // Lane resets alone, in traffic
  task automatic lane_reset_case(int link);
    logic [31:0] saved [SEGMENTS][16];
    logic [31:0] data;
    logic [1:0] response;
    bit accepted;
    bit answered;
    int locked_before;
    int other;
    wait_line(1);
    for (int s = 2 * link; s < 2 * link + 2; s++)
      for (int k = 0; k < 16; k++)
        if (k == STATUS_MVID || k == STATUS_NVID || k == STATUS_RATE || k == STATUS_MSA_TOTAL || k == STATUS_MSA_ACTIVE)
          reg_read(REG_SEGMENT_STATUS + 12'(64 * s + 4 * k), saved[s][k]);
    clear_irq();
    wait_line(1);
    wait_clocks(150);
    locked_before = locked_frames;
    other = 1 - link;
    locked_watch_mask = (other == 0) ? 4'b0011 : 4'b1100;
    locked_watch_value = 4'hF;
    set_link_reset(link, 0);
    #(150.0);
    set_link_reset(link, 1);
    u_axi.request_read(REG_SEGMENT_STATUS + 12'(128 * link + 4 * STATUS_MSA_TOTAL), accepted);
    if (accepted)
      u_axi.await_read_response(data, response, answered);
    if (!accepted || !answered || response != RESP_OKAY || data != saved[2 * link][STATUS_MSA_TOTAL])
      fail($sformatf("read in the first cycle after the lane reset answered %0d with %08h", response, data));
    wait_clocks(20);
    if ((sts_locked & ((link == 0) ? 4'b0011 : 4'b1100)) != 4'd0)
      fail($sformatf("sts_locked %04b: the reset link's segments still locked", sts_locked));
    for (int s = 2 * link; s < 2 * link + 2; s++)
      for (int k = 0; k < 16; k++)
        if (k == STATUS_MVID || k == STATUS_NVID || k == STATUS_RATE || k == STATUS_MSA_TOTAL || k == STATUS_MSA_ACTIVE)
          reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * k), saved[s][k], 32'hFFFF_FFFF,
                    $sformatf("segment %0d word %0d after the lane reset", s, k));
    check_irq(32'h0000_0020, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE after the lane reset");
    check_timing_registers();
    wait_locked_frames(locked_before + 2, 16);
    locked_watch_mask = 4'd0;
    if (sts_locked != 4'hF)
      fail($sformatf("sts_locked %04b after the link came back", sts_locked));
    for (int s = 0; s < SEGMENTS; s++)
      check_segment_status(s);
  endtask

  task automatic run_reset_lanes();
    default_sources(4);
    bring_up(4, 5, 2600);
    wait_locked_frames(1);
    lane_reset_case(0);
    lane_reset_case(1);
    check_panel_registers();
  endtask

  //--------------------------------------------------------------------------
  // AXI accesses meeting hardware updates, and bus rules

  task automatic check_bus_rules();
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [1:0] response;
    bit accepted;
    bit answered;
    bit write_taken;
    bit read_taken;

    // Outside the map or misaligned: SLVERR, no effect, reads 0
    unmapped = '{12'h03C, 12'h050, 12'h0FC, 12'h200, 12'hFFC, 12'h005, 12'h016, 12'h103};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    check_timing_registers();
    reg_check(REG_PLL_TRIM, model_register(REG_PLL_TRIM), 32'hFFFF_FFFF, "PLL_TRIM after misaligned writes");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_SEGMENT_STATUS + 12'(4 * STATUS_NVID), 32'h0);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_OVERFLOW_COUNT, 32'd0);
    reg_check(REG_SEGMENT_STATUS + 12'(4 * STATUS_NVID), 32'(NVID));

    // Byte strobes and field widths
    reg_write(REG_PLL_TRIM, 32'hFFFF_ABCD, 4'b0001);
    reg_check(REG_PLL_TRIM, model_register(REG_PLL_TRIM), 32'hFFFF_FFFF, "PLL_TRIM after a byte write");
    reg_write(REG_PLL_TRIM, 32'h1234_5678, 4'b1110);
    reg_check(REG_PLL_TRIM, model_register(REG_PLL_TRIM), 32'hFFFF_FFFF, "PLL_TRIM after an upper byte write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'h0000_007F);
    reg_write(REG_LOCK_DELAY, 32'hFFFF_FFFF, 4'b0001);
    reg_check(REG_LOCK_DELAY, model_register(REG_LOCK_DELAY));
    reg_write(REG_LOCK_DELAY, 8);
    reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
    reg_check(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL: COMMIT and ERROR_CLEAR read 0");

    // Address and data on different cycles
    u_axi.request_write(REG_MIN_LINE_PERIOD, 32'd495, 4'hF, accepted, 3);
    u_axi.await_write_response(response, answered);
    if (accepted && answered && response == RESP_OKAY)
      apply_write_to_model(REG_MIN_LINE_PERIOD, 32'd495, 4'hF);
    u_axi.request_write(REG_MIN_LINE_PERIOD, 32'd490, 4'hF, accepted, -3);
    u_axi.await_write_response(response, answered);
    if (accepted && answered && response == RESP_OKAY)
      apply_write_to_model(REG_MIN_LINE_PERIOD, 32'd490, 4'hF);
    reg_check(REG_MIN_LINE_PERIOD, 32'd490);

    // A read and a write waiting together: the write goes first
    u_axi.request_both(REG_PLL_TRIM, 32'h0000_5A5A, REG_PLL_TRIM, write_taken, read_taken);
    if (!write_taken || read_taken)
      fail($sformatf("read and write offered together: write taken %0d, read taken %0d", write_taken, read_taken));
    if (write_taken) begin
      u_axi.await_write_response(response, answered);
      apply_write_to_model(REG_PLL_TRIM, 32'h0000_5A5A, 4'hF);
    end
    if (read_taken)
      u_axi.await_read_response(data, response, answered);
    reg_check(REG_PLL_TRIM, 32'h0000_5A5A);

    // Slow response handshakes
    u_axi.response_delay = 3;
    reg_write(REG_LINE_TIMEOUT, 2600);
    reg_check(REG_LINE_TIMEOUT, 2600);
    u_axi.response_delay = 0;
  endtask

  // Write latency from request to the clock sts_irq shows it, and the offset of
  // the FRAME_START set from the frame strobe
  longint write_latency;
  longint set_offset;
  int frame_period;

  task automatic calibrate_irq();
    bit accepted;
    bit answered;
    logic [1:0] response;
    longint issue;
    int falls;
    for (int i = 0; i < 2; i++) begin
      wait_frame_start();
      wait_clocks(300);
      falls = irq_falls.size();
      u_axi.request_write(REG_IRQ_STATUS, 32'h0000_0001, 4'hF, accepted);
      issue = cycle_at(u_axi.request_time_ns);
      u_axi.await_write_response(response, answered);
      wait_clocks(10);
      if (irq_falls.size() != falls + 1) begin
        fail("W1C of FRAME_START did not lower sts_irq");
        return;
      end
      if (i == 1 && irq_falls[$] - issue != write_latency)
        fail($sformatf("write latency %0d clocks, %0d before", irq_falls[$] - issue, write_latency));
      write_latency = irq_falls[$] - issue;
      wait_frame_start();
      wait_clocks(30);
      set_offset = irq_rises[$] - frame_strobe_cycles[$];
    end
    $display("NOTE: a write shows on sts_irq %0d clocks after its request; FRAME_START %0d clocks from so_fs",
             write_latency, set_offset);
  endtask

  // Request a write so that it lands at a given clock relative to the next
  // frame start; returns the clock it lands at
  task automatic write_at(logic [11:0] address, logic [31:0] data, longint landing, output longint landed);
    bit accepted;
    bit answered;
    logic [1:0] response;
    wait_until_cycle(landing - write_latency - 1);
    u_axi.request_write(address, data, 4'hF, accepted);
    landed = cycle_at(u_axi.request_time_ns) + write_latency;
    u_axi.await_write_response(response, answered);
    if (!answered || response != RESP_OKAY)
      fail($sformatf("write to 0x%03h answered %0d", address, response));
    else
      apply_write_to_model(address, data, 4'hF);
  endtask

  task automatic run_axi_races();
    int offsets [$];
    longint set_cycle;
    longint landed;
    longint fall;
    int falls;
    int rises;
    int coincidences;
    int changes;
    logic [31:0] data;
    logic [15:0] value;
    logic [15:0] value_a;
    logic [15:0] value_b;
    bit accepted;
    bit answered;
    logic [1:0] response;
    int count_before;
    int strobes;
    longint last_strobe;

    default_sources(4);
    bring_up(1, 3, 2600, 1, 1);
    reg_write(REG_FR_LINE_PERIOD, 491);
    commit_timing();
    wait_frame_mode();
    wait_frame_mode();
    frame_period = 3 * 491;
    check_bus_rules();
    commit_timing();
    wait_frame_mode();

    // W1C of FRAME_START against its own set, one frame start each while the
    // bit is set before it
    reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    calibrate_irq();
    offsets = '{0, 0, -1, 1, 0, 0};
    coincidences = 0;
    foreach (offsets[i]) begin
      // Landing clocks have one parity, frame starts alternate
      while (!sts_irq || cycle_at($realtime) > frame_strobe_cycles[$] + frame_period - 200
             || (offsets[i] == 0 && (frame_strobe_cycles[$] + frame_period + set_offset - write_latency) % 2 != 0))
        wait_frame_start();
      strobes = frame_strobe_cycles.size();
      last_strobe = frame_strobe_cycles[$];
      set_cycle = last_strobe + frame_period + set_offset;
      falls = irq_falls.size();
      rises = irq_rises.size();
      write_at(REG_IRQ_STATUS, 32'h0000_0001, set_cycle + offsets[i], landed);
      wait_strobes(strobes + 1);
      if (frame_strobe_cycles[strobes] != last_strobe + frame_period)
        fail("free-run frame strobe off its period");
      if (irq_falls.size() == falls) begin
        if (landed != set_cycle)
          fail($sformatf("W1C landing %0d clocks from the set did not clear FRAME_START", landed - set_cycle));
        else
          coincidences++;
      end else begin
        fall = irq_falls[falls];
        if (fall != landed)
          fail($sformatf("W1C landed at %0d, expected %0d", fall, landed));
        if (fall == set_cycle)
          fail("W1C and FRAME_START set in the same clock left the bit clear");
        else if (fall < set_cycle && (irq_rises.size() == rises || irq_rises[rises] != set_cycle))
          fail("FRAME_START not set again after a W1C just before the frame start");
        else if (fall > set_cycle && irq_rises.size() != rises)
          fail("sts_irq rose again after a W1C just after the frame start");
      end
    end
    $display("NOTE: W1C met the FRAME_START set in the same clock %0d times", coincidences);
    if (coincidences == 0)
      fail("no W1C landed in the clock of the FRAME_START set");

    // CTRL.COMMIT against the frame start
    trim_check_enabled = 0;
    offsets = '{-1, 0, 1, 0};
    foreach (offsets[i]) begin
      wait_frame_start();
      wait_clocks(100);
      value = 16'h1000 + 16'(i);
      reg_write(REG_PLL_TRIM, 32'(value));
      strobes = frame_strobe_cycles.size();
      last_strobe = frame_strobe_cycles[$];
      set_cycle = last_strobe + frame_period + set_offset;
      changes = trim_change_cycles.size();
      write_at(REG_CTRL, ctrl_value | CTRL_COMMIT, set_cycle + offsets[i], landed);
      commit_pending = 0;
      wait_strobes(strobes + 2);
      if (trim_change_cycles.size() != changes + 1 || trim_change_values[$] != value) begin
        fail($sformatf("commit landing %0d clocks from a frame start: trim did not change once to %04h",
                       landed - set_cycle, value));
      end else if (landed < set_cycle && trim_change_cycles[$] > last_strobe + frame_period + 20) begin
        fail($sformatf("commit %0d clocks before a frame start waited for the next one", set_cycle - landed));
      end else if (landed >= set_cycle && trim_change_cycles[$] < last_strobe + 2 * frame_period - 20) begin
        fail($sformatf("commit %0d clocks after a frame start applied at it", landed - set_cycle));
      end
      timing_in_force.pll_trim = int'(value);
    end

    // Shadow write against the frame start that applies a commit
    offsets = '{-1, 0, 1};
    foreach (offsets[i]) begin
      wait_frame_start();
      wait_clocks(100);
      value_a = 16'h2000 + 16'(i);
      value_b = 16'h3000 + 16'(i);
      reg_write(REG_PLL_TRIM, 32'(value_a));
      reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
      commit_pending = 0;
      strobes = frame_strobe_cycles.size();
      last_strobe = frame_strobe_cycles[$];
      set_cycle = last_strobe + frame_period + set_offset;
      write_at(REG_PLL_TRIM, 32'(value_b), set_cycle + offsets[i], landed);
      wait_strobes(strobes + 1);
      value = sts_pll_trim;
      if (landed < set_cycle && value != value_b)
        fail($sformatf("shadow write %0d clocks before the frame start: %04h in force", set_cycle - landed, value));
      if (landed >= set_cycle && value != value_a)
        fail($sformatf("shadow write %0d clocks after the frame start: %04h in force", landed - set_cycle, value));
      wait_strobes(strobes + 2);
      if (sts_pll_trim != value)
        fail("trim changed at a frame start with no commit");
      timing_in_force.pll_trim = int'(value);
    end
    reg_check(REG_STATUS, 32'd0, 32'h0000_0004, "STATUS.COMMIT_PENDING");

    // FRAME_COUNT read as it changes
    offsets = '{-2, 0, 2};
    foreach (offsets[i]) begin
      wait_frame_start();
      wait_clocks(100);
      last_strobe = frame_strobe_cycles[$];
      set_cycle = last_strobe + frame_period + set_offset;
      wait_until_cycle(set_cycle + offsets[i] - write_latency - 1);
      count_before = frames_started;
      u_axi.request_read(REG_FRAME_COUNT, accepted);
      u_axi.await_read_response(data, response, answered);
      wait_clocks(10);
      if (!answered || response != RESP_OKAY)
        fail("FRAME_COUNT read failed");
      else if (data != 32'(count_before) && data != 32'(count_before + 1))
        fail($sformatf("FRAME_COUNT read near a frame start gave %0d, the count was %0d", data, count_before));
      else if (data == 32'(count_before + 1) && frames_started == count_before)
        fail("FRAME_COUNT moved before its frame start");
    end
    trim_check_enabled = 1;
  endtask

  //--------------------------------------------------------------------------
  // Run control

  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    limit_us = 2000.0;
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
    case (test_name)
      "workload": run_workload();
      "crossing": run_crossing();
      "line_rate": run_line_rate();
      "freerun": run_freerun();
      "errors": run_errors();
      "source_loss": run_source_loss();
      "overflow": run_overflow();
      "reset_core_cfg": run_reset_core_cfg();
      "reset_lanes": run_reset_lanes();
      "axi_races": run_axi_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("NOTE: run %s ended at %0.1f us", test_name, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
