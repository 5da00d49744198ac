// Four-state check of mso_top's control outputs after reset, with unknown lanes or the sources' stream
`timescale 1ns/1ps
module mso_xcheck_tb #(
  // 1: the lanes carry the segment sources' stream, 0: they stay unknown (or 0 with +lanes_zero)
  parameter bit LANE_STREAM = 1'b0
);
  import mso_model_pkg::REG_CTRL;
  import mso_model_pkg::REG_STATUS;
  import mso_model_pkg::REG_IRQ_STATUS;
  import mso_model_pkg::REG_IRQ_ENABLE;
  import mso_model_pkg::REG_FR_FRAME_LINES;
  import mso_model_pkg::REG_VACTIVE;
  import mso_model_pkg::REG_LINE_TIMEOUT;
  import mso_model_pkg::CTRL_FREERUN;
  import mso_model_pkg::CTRL_COMMIT;

  localparam real CORE_PERIOD = 7.692;
  localparam real LANE_PERIOD = 7.407;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int CHECK_CLOCKS = 6000;
  localparam int TAIL_CLOCKS = 200;
  localparam int AXI_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] IRQ_ENABLE_VALUE = 32'h0000_007F;

  // Panel and source of the stream run, as in the top-level bench's workload
  localparam int STREAM_VACTIVE = 4;
  localparam int STREAM_FR_FRAME_LINES = 5;
  localparam int STREAM_LINE_TIMEOUT = 2600;
  localparam int STREAM_LOCKED_FRAMES = 2;
  localparam int FRAME_START_LIMIT = 4000;
  localparam int LOCK_LIMIT = 10000;
  localparam int LOCKED_LINE_LIMIT = 6000;
  localparam int LINE_END_CLOCKS = 600;
  localparam logic [31:0] SEGMENTS_ENABLED = 32'h0000_00F0;

  // Every input starts unknown. With unknown lanes, those that the bench never
  // drives stay so (lane data, scan_in, idle AXI address and data).
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic lane_clk [8];
  logic [39:0] lane_data [8];
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;

  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic axi_rready;

  // Outputs
  logic [59:0] so_data [4];
  logic [3:0] so_de;
  logic [3:0] so_ls;
  logic [3:0] so_fs;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [15:0] sts_pll_trim;
  logic [3:0] sts_locked;
  logic sts_freerun;
  logic sts_irq;
  logic [19:0] scan_out;

  mso_top dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rxa_l0_clk  (lane_clk[0]),
    .rxa_l0_data (lane_data[0]),
    .rxa_l1_clk  (lane_clk[1]),
    .rxa_l1_data (lane_data[1]),
    .rxa_l2_clk  (lane_clk[2]),
    .rxa_l2_data (lane_data[2]),
    .rxa_l3_clk  (lane_clk[3]),
    .rxa_l3_data (lane_data[3]),
    .rxb_l0_clk  (lane_clk[4]),
    .rxb_l0_data (lane_data[4]),
    .rxb_l1_clk  (lane_clk[5]),
    .rxb_l1_data (lane_data[5]),
    .rxb_l2_clk  (lane_clk[6]),
    .rxb_l2_data (lane_data[6]),
    .rxb_l3_clk  (lane_clk[7]),
    .rxb_l3_data (lane_data[7]),
    .rxa_rst_n   (rxa_rst_n),
    .rxb_rst_n   (rxb_rst_n),
    .so0_data    (so_data[0]),
    .so0_de      (so_de[0]),
    .so0_ls      (so_ls[0]),
    .so0_fs      (so_fs[0]),
    .so1_data    (so_data[1]),
    .so1_de      (so_de[1]),
    .so1_ls      (so_ls[1]),
    .so1_fs      (so_fs[1]),
    .so2_data    (so_data[2]),
    .so2_de      (so_de[2]),
    .so2_ls      (so_ls[2]),
    .so2_fs      (so_fs[2]),
    .so3_data    (so_data[3]),
    .so3_de      (so_de[3]),
    .so3_ls      (so_ls[3]),
    .so3_fs      (so_fs[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .sts_pll_trim(sts_pll_trim),
    .sts_locked  (sts_locked),
    .sts_freerun (sts_freerun),
    .sts_irq     (sts_irq),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Functional mode from the start, test clock quiet
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // Core and configuration clocks, rising edges together
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    #(CORE_PERIOD / 2.0);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  if (LANE_STREAM) begin : g_stream
    // Segment s takes lanes 2(s mod 2) and 2(s mod 2)+1 of its link, and its
    // source drives their clocks too
    for (genvar s = 0; s < 4; s++) begin : g_source
      mso_segment_source #(.SEGMENT(s)) u_source (
        .lane0_clk  (lane_clk[2 * s]),
        .lane1_clk  (lane_clk[2 * s + 1]),
        .lane0_data (lane_data[2 * s]),
        .lane1_data (lane_data[2 * s + 1])
      );
    end

    // Source settings of the workload: nominal lane clocks, small lane skews,
    // lane 1 wandering 1.5 ns, source lines of 519 lane clocks. Line 0 of a
    // frame reaches the pins 150 clocks after the first chance to acquire.
    initial begin
      real lane1_phases [4];
      int lane1_skews [4];
      real release_ns;
      real acquisition_ns;
      lane1_phases = '{1.7, 5.9, 3.3, 0.9};
      lane1_skews = '{-6, 3, 8, -1};
      for (int s = 0; s < 4; s++) begin
        mso_tb_pkg::lane_period_ns[s] = LANE_PERIOD;
        mso_tb_pkg::lane0_phase_ns[s] = 0.3;
        mso_tb_pkg::lane1_phase_ns[s] = lane1_phases[s];
        mso_tb_pkg::lane1_skew[s] = lane1_skews[s];
        mso_tb_pkg::lane1_wander_ns[s] = 1.5;
        mso_tb_pkg::segment_lead_ns[s] = 0.0;
        mso_tb_pkg::source_stop_ns[s] = 0.0;
      end
      mso_tb_pkg::line_period_ns = 519.0 * LANE_PERIOD;
      mso_tb_pkg::source_vactive = STREAM_VACTIVE;
      for (int s = 0; s < 4; s++)
        mso_tb_pkg::mvid[s] = mso_tb_pkg::source_mvid(s);
      mso_tb_pkg::link_quiet[0] = 1'b0;
      mso_tb_pkg::link_quiet[1] = 1'b0;
      release_ns = real'(2 * RESET_CFG_CYCLES) * CORE_PERIOD;
      acquisition_ns = release_ns + real'(3000 + STREAM_FR_FRAME_LINES * 500) * CORE_PERIOD;
      mso_tb_pkg::source_origin_ns = acquisition_ns + 150.0 * CORE_PERIOD
                                     - real'(2 * mso_tb_pkg::vtotal() + mso_tb_pkg::VBLANK_LINES)
                                       * mso_tb_pkg::line_period_ns;
      mso_tb_pkg::sources_configured = 1'b1;
    end
  end else begin : g_unknown
    // With +lanes_zero the lane data is held at 0 instead. A netlist run that
    // fails only with unknown lanes thus shows that the unknowns come from the
    // lanes and not from the netlist's reset or clock gating.
    initial
      if ($test$plusargs("lanes_zero"))
        for (int i = 0; i < 8; i++)
          lane_data[i] = '0;

    // Lane clocks, each at its own phase
    for (genvar i = 0; i < 8; i++) begin : g_lane_clock
      initial begin
        lane_clk[i] = 1'b0;
        #(0.83 * real'(i) + 0.3);
        forever begin
          lane_clk[i] = 1'b1;
          #(LANE_PERIOD / 2.0);
          lane_clk[i] = 1'b0;
          #(LANE_PERIOD / 2.0);
        end
      end
    end
  end

  // Findings
  int error_count;
  int checked_clocks;
  int frame_strobes [4];
  int line_strobes [4];
  int enabled_clocks [4];
  int unknown_data_clocks [4];
  int locked_line_strobes [4];
  int locked_enabled_clocks [4];
  int locked_unknown_data_clocks [4];
  int locked_frame_strobes;
  int irq_clocks;
  bit checking;
  bit freerun_seen;
  bit panel_locked;
  real all_locked_at;
  real panel_locked_at;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks unknown and the first time seen, for each output
  int unknown_clocks [string];
  real first_unknown [string];

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown_clocks.exists(name)) begin
        unknown_clocks[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_clocks[name]++;
      fail($sformatf("%s is %0b", name, value));
    end
  endfunction

  // Control outputs, checked in every core clock
  //   so0_de to so3_de, so0_ls to so3_ls, so0_fs to so3_fs
  //   axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp
  //   sts_pll_trim, sts_locked, sts_freerun, sts_irq
  // A receiver acts on each of these in every clock. The strip takes pixel
  // data only while so_de is high, and a master takes read data only with
  // rvalid, so neither counts here. We count the clocks with unknown pixel
  // data for the record and check the read data at its response. scan_out
  // carries nothing in functional mode.

  // Scanout pins change on the falling edge, so we look at them on the rising one
  always @(posedge core_clk) begin
    if (checking) begin
      for (int s = 0; s < 4; s++) begin
        expect_known($sformatf("so%0d_de", s), so_de[s]);
        expect_known($sformatf("so%0d_ls", s), so_ls[s]);
        expect_known($sformatf("so%0d_fs", s), so_fs[s]);
        if (so_fs[s] === 1'b1)
          frame_strobes[s]++;
        if (so_ls[s] === 1'b1)
          line_strobes[s]++;
        if (so_de[s] === 1'b1)
          enabled_clocks[s]++;
        if ($isunknown(so_data[s]))
          unknown_data_clocks[s]++;
        if (panel_locked) begin
          if (so_ls[s] === 1'b1)
            locked_line_strobes[s]++;
          if (so_de[s] === 1'b1)
            locked_enabled_clocks[s]++;
          if (so_de[s] === 1'b1 && $isunknown(so_data[s]))
            locked_unknown_data_clocks[s]++;
        end
      end
      if (panel_locked && so_fs[0] === 1'b1)
        locked_frame_strobes++;
      checked_clocks++;
    end
  end

  // Status and AXI outputs change on the rising edge, so we look on the falling one
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_rresp", axi_rresp);
      expect_known("sts_pll_trim", sts_pll_trim);
      expect_known("sts_locked", sts_locked);
      expect_known("sts_freerun", sts_freerun);
      expect_known("sts_irq", sts_irq);
      if (sts_irq === 1'b1)
        irq_clocks++;
      if (sts_locked === 4'hF && all_locked_at == 0.0)
        all_locked_at = $realtime;
      // Locked mode counts from the first fall of sts_freerun after it was
      // seen high
      if (sts_freerun === 1'b1)
        freerun_seen = 1'b1;
      else if (sts_freerun === 1'b0 && freerun_seen && !panel_locked) begin
        panel_locked = 1'b1;
        panel_locked_at = $realtime;
      end
    end
  end

  // Idle AXI address and data: unknown with unknown lanes, as before; known
  // in the stream run, where every input other than the lanes is legal
  function automatic logic [31:0] idle_value();
    return LANE_STREAM ? '0 : 'x;
  endfunction

  // AXI master. Its outputs change 1 ns after a configuration clock edge,
  // and what it reads then is what the next edge takes.
  task automatic cfg_step();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int cycles;
    cfg_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      cfg_step();
      cycles++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && cycles < AXI_TIMEOUT);
    cfg_step();
    cycles++;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'(idle_value());
    axi_wdata = idle_value();
    axi_wstrb = 4'(idle_value());

    while (axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      cfg_step();
      cycles++;
    end
    if (axi_bvalid !== 1'b1)
      fail($sformatf("write to %03h not answered in %0d configuration clocks", address, AXI_TIMEOUT));
    else if (axi_bresp !== 2'b00)
      fail($sformatf("write to %03h answered %b", address, axi_bresp));
    else
      $display("NOTE: write to %03h answered OKAY after %0d configuration clocks", address, cycles);
    cfg_step();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    cfg_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      cfg_step();
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    cfg_step();
    cycles++;
    axi_arvalid = 1'b0;
    axi_araddr = 12'(idle_value());

    while (axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      cfg_step();
      cycles++;
    end
    if (axi_rvalid !== 1'b1)
      fail($sformatf("read of %03h not answered in %0d configuration clocks", address, AXI_TIMEOUT));
    else
      $display("NOTE: read of %03h answered after %0d configuration clocks", address, cycles);
    data = axi_rdata;
    response = axi_rresp;
    cfg_step();
  endtask

  // A read whose response and data must be known, OKAY and match under a mask
  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] read_data;
    logic [1:0] read_response;
    axi_read(address, read_data, read_response);
    if ($isunknown(read_response) || $isunknown(read_data))
      fail($sformatf("read of %s answered %b with data %h", name, read_response, read_data));
    else if (read_response != 2'b00 || (read_data & mask) != (expected & mask))
      fail($sformatf("read of %s answered %b with %h, expected OKAY with %h under %h", name, read_response,
                     read_data, expected, mask));
    else
      $display("NOTE: %s read as %h", name, read_data);
  endtask

  // Waits for a frame strobe on port 0, at most a number of core clocks
  task automatic wait_frame_start(int limit, string name);
    int clocks;
    clocks = 0;
    do begin
      @(posedge core_clk);
      clocks++;
    end while (so_fs[0] !== 1'b1 && clocks < limit);
    if (so_fs[0] !== 1'b1)
      fail($sformatf("no frame start within %0d clocks %s", limit, name));
  endtask

  // Unknown lanes: one register access after a fixed window
  task automatic run_unknown_lanes();
    repeat (CHECK_CLOCKS) @(posedge core_clk);

    // Enabling every event makes sts_irq follow the pending events for the
    // rest of the run
    axi_write(REG_IRQ_ENABLE, IRQ_ENABLE_VALUE);
    read_expect(REG_IRQ_ENABLE, IRQ_ENABLE_VALUE, 32'hFFFF_FFFF, "IRQ_ENABLE");

    repeat (TAIL_CLOCKS) @(posedge core_clk);
  endtask

  // Stream: small frames committed before the first frame start, as the
  // workload programs them, then acquisition at the end of the first
  // free-run frame and locked frames with register accesses in them
  task automatic run_stream();
    int clocks;
    axi_write(REG_VACTIVE, STREAM_VACTIVE);
    axi_write(REG_FR_FRAME_LINES, STREAM_FR_FRAME_LINES);
    axi_write(REG_LINE_TIMEOUT, STREAM_LINE_TIMEOUT);
    axi_write(REG_IRQ_ENABLE, IRQ_ENABLE_VALUE);
    axi_write(REG_CTRL, SEGMENTS_ENABLED | CTRL_FREERUN | CTRL_COMMIT);
    wait_frame_start(FRAME_START_LIMIT, "after the release");
    $display("NOTE: first frame start at %0.3f ns", $realtime);
    repeat (20) @(posedge core_clk);
    axi_write(REG_CTRL, SEGMENTS_ENABLED);

    clocks = 0;
    while (!panel_locked && clocks < LOCK_LIMIT) begin
      @(posedge core_clk);
      clocks++;
    end
    if (!panel_locked) begin
      fail($sformatf("the panel did not acquire the source within %0d clocks", LOCK_LIMIT));
      return;
    end
    $display("NOTE: panel locked at %0.3f ns", $realtime);

    // Registers in locked traffic
    wait_frame_start(LOCKED_LINE_LIMIT, "in locked mode");
    repeat (20) @(posedge core_clk);
    read_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_00F3, "STATUS");
    axi_write(REG_IRQ_STATUS, 32'h0000_007F);
    read_expect(REG_IRQ_ENABLE, IRQ_ENABLE_VALUE, 32'hFFFF_FFFF, "IRQ_ENABLE");

    // The last frame's lines, and the end of the last one
    clocks = 0;
    while (locked_line_strobes[0] < STREAM_LOCKED_FRAMES * STREAM_VACTIVE
           && clocks < STREAM_LOCKED_FRAMES * 2 * LOCKED_LINE_LIMIT) begin
      @(posedge core_clk);
      clocks++;
    end
    repeat (LINE_END_CLOCKS) @(posedge core_clk);
  endtask

  // Run
  initial begin
    error_count = 0;
    checked_clocks = 0;
    irq_clocks = 0;
    locked_frame_strobes = 0;
    checking = 1'b0;
    freerun_seen = 1'b0;
    panel_locked = 1'b0;
    all_locked_at = 0.0;
    panel_locked_at = 0.0;
    for (int s = 0; s < 4; s++) begin
      frame_strobes[s] = 0;
      line_strobes[s] = 0;
      enabled_clocks[s] = 0;
      unknown_data_clocks[s] = 0;
      locked_line_strobes[s] = 0;
      locked_enabled_clocks[s] = 0;
      locked_unknown_data_clocks[s] = 0;
    end

    // Resets fall together before the first clock edge, so that the reset
    // alone sets the registers. A clock under an unknown reset would let the
    // RTL's if statements settle some of them first. The master drops its
    // valids with the resets and keeps ready high for responses.
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    if (LANE_STREAM) begin
      axi_awaddr = '0;
      axi_wdata = '0;
      axi_wstrb = '0;
      axi_araddr = '0;
      scan_in = '0;
    end

    // Eight configuration clocks hold about fifteen core and lane clocks
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    checking = 1'b1;
    $display("NOTE: resets released at %0.3f ns", $realtime);

    if (LANE_STREAM)
      run_stream();
    else
      run_unknown_lanes();
    checking = 1'b0;

    // The window must hold a frame start and lines, or it showed little
    for (int s = 0; s < 4; s++) begin
      $display("NOTE: port %0d: %0d frame strobes, %0d line strobes, %0d clocks with so_de, %0d with so_data unknown",
               s, frame_strobes[s], line_strobes[s], enabled_clocks[s], unknown_data_clocks[s]);
      if (frame_strobes[s] == 0 || line_strobes[s] < 2)
        fail($sformatf("port %0d gave no frame start and lines in the window", s));
    end

    // The stream run must lock every segment and show the source's lines
    if (LANE_STREAM) begin
      if (all_locked_at == 0.0)
        fail("sts_locked never reached 1111");
      else
        $display("NOTE: sts_locked 1111 from %0.3f ns", all_locked_at);
      $display("NOTE: locked mode from %0.3f ns, %0d locked frame strobes", panel_locked_at, locked_frame_strobes);
      if (locked_frame_strobes < STREAM_LOCKED_FRAMES)
        fail($sformatf("%0d locked frame strobes, expected at least %0d", locked_frame_strobes, STREAM_LOCKED_FRAMES));
      for (int s = 0; s < 4; s++) begin
        $display("NOTE: port %0d locked: %0d line strobes, %0d clocks with so_de, %0d of them with so_data unknown",
                 s, locked_line_strobes[s], locked_enabled_clocks[s], locked_unknown_data_clocks[s]);
        if (locked_line_strobes[s] < STREAM_LOCKED_FRAMES * STREAM_VACTIVE
            || locked_enabled_clocks[s] < 480 * STREAM_LOCKED_FRAMES * STREAM_VACTIVE)
          fail($sformatf("port %0d showed too few locked lines", s));
      end
    end

    foreach (unknown_clocks[name])
      $display("NOTE: %s unknown in %0d clocks from %0.3f ns on", name, unknown_clocks[name], first_unknown[name]);
    $display("NOTE: %0d core clocks checked, sts_irq high in %0d", checked_clocks, irq_clocks);

    if (error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown or wrong control values", error_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
