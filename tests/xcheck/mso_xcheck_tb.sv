// Four-state check of mso_top's control outputs after reset, with no lane source
`timescale 1ns/1ps
module mso_xcheck_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real LANE_PERIOD = 7.407;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int CHECK_CLOCKS = 6000;
  localparam int TAIL_CLOCKS = 200;
  localparam int AXI_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 20;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [31:0] IRQ_ENABLE_VALUE = 32'h0000_007F;

  // Every input starts unknown. Those that the bench never drives stay so.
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

  // With +lanes_zero the lane data is held at 0 instead. A netlist run that
  // fails only with unknown lanes thus shows that the unknowns come from the
  // lanes and not from the netlist's reset or clock gating.
  initial
    if ($test$plusargs("lanes_zero"))
      for (int i = 0; i < 8; i++)
        lane_data[i] = '0;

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

  // Findings
  int error_count;
  int checked_clocks;
  int frame_strobes [4];
  int line_strobes [4];
  int enabled_clocks [4];
  int unknown_data_clocks [4];
  int irq_clocks;
  bit checking;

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
      end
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
    end
  end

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
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;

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
    axi_araddr = 'x;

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

  // Run
  initial begin
    logic [31:0] read_data;
    logic [1:0] read_response;
    error_count = 0;
    checked_clocks = 0;
    irq_clocks = 0;
    checking = 1'b0;
    for (int s = 0; s < 4; s++) begin
      frame_strobes[s] = 0;
      line_strobes[s] = 0;
      enabled_clocks[s] = 0;
      unknown_data_clocks[s] = 0;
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

    repeat (CHECK_CLOCKS) @(posedge core_clk);

    // One register access with the lanes still unknown. Enabling every
    // event makes sts_irq follow the pending events for the rest of the run.
    axi_write(IRQ_ENABLE_ADDRESS, IRQ_ENABLE_VALUE);
    axi_read(IRQ_ENABLE_ADDRESS, read_data, read_response);
    if ($isunknown(read_response) || $isunknown(read_data))
      fail($sformatf("read of IRQ_ENABLE answered %b with data %h", read_response, read_data));
    else if (read_response != 2'b00 || read_data != IRQ_ENABLE_VALUE)
      fail($sformatf("read of IRQ_ENABLE answered %b with %h, expected OKAY with %h", read_response, read_data,
                     IRQ_ENABLE_VALUE));
    else
      $display("NOTE: IRQ_ENABLE written and read back as %h", read_data);

    repeat (TAIL_CLOCKS) @(posedge core_clk);
    checking = 1'b0;

    // The window must hold a frame start and lines, or it showed little
    for (int s = 0; s < 4; s++) begin
      $display("NOTE: port %0d: %0d frame strobes, %0d line strobes, %0d clocks with so_de, %0d with so_data unknown",
               s, frame_strobes[s], line_strobes[s], enabled_clocks[s], unknown_data_clocks[s]);
      if (frame_strobes[s] == 0 || line_strobes[s] < 2)
        fail($sformatf("port %0d gave no frame start and lines in the window", s));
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
