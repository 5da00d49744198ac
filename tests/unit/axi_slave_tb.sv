// AXI front end and register file with path delays on the resets, the outputs and the held request
`timescale 1ns / 1ps

module axi_slave_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] PLL_TRIM = 12'h014;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam realtime CORE_PERIOD = 7.692;
  localparam realtime CFG_PERIOD = 15.384;

  // Path delays. The master sees the outputs through the output path, well
  // inside the 7.7 ns budget. Each reset reaches its second synchronizer a
  // little later than the first, and the write flag, address and strobes
  // reach the core later than the write data.
  localparam realtime OUTPUT_PATH = 6.0;
  localparam realtime RESET_SKEW = 1.0;
  localparam realtime REQUEST_SKEW = 1.0;

  // Clocks, rising edges aligned
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      core_clk = ~core_clk;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2);
    end
  end

  // Resets as the top wires them, each second path late by the skew
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_late_n = 1'b0;
  logic cfg_rst_late_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  // Transport delays, so that a pulse shorter than the skew reaches both
  always @(core_rst_n) core_rst_late_n <= #(RESET_SKEW) core_rst_n;
  always @(cfg_rst_n) cfg_rst_late_n <= #(RESET_SKEW) cfg_rst_n;

  reset_synchronizer u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_synchronizer u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_sync_n)
  );

  // AXI at the front end's pins
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // The same outputs as the master sees them
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  assign #(OUTPUT_PATH) seen_awready = axi_awready;
  assign #(OUTPUT_PATH) seen_wready = axi_wready;
  assign #(OUTPUT_PATH) seen_arready = axi_arready;
  assign #(OUTPUT_PATH) seen_bvalid = axi_bvalid;
  assign #(OUTPUT_PATH) seen_bresp = axi_bresp;
  assign #(OUTPUT_PATH) seen_rvalid = axi_rvalid;
  assign #(OUTPUT_PATH) seen_rdata = axi_rdata;
  assign #(OUTPUT_PATH) seen_rresp = axi_rresp;

  // Handshake, and the held request as the core sees it
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        core_request_write;
  logic [11:0] core_request_address;
  logic [3:0]  core_request_strobe;
  logic        answer_toggle;
  logic [31:0] answer_read_data;
  logic        answer_error;

  assign #(REQUEST_SKEW) core_request_write = request_write;
  assign #(REQUEST_SKEW) core_request_address = request_address;
  assign #(REQUEST_SKEW) core_request_strobe = request_strobe;

  // Register file outputs and inputs
  logic [11:0]  vactive;
  logic [11:0]  fr_line_period;
  logic [11:0]  fr_frame_lines;
  logic [4:0]   lock_delay;
  logic [11:0]  min_line_period;
  logic [15:0]  line_timeout;
  logic [15:0]  pll_trim;
  logic         freerun_request;
  logic [3:0]   segment_enable;
  logic         error_clear;
  logic [3:0]   segment_status_address;
  logic         irq;
  logic [127:0] segment_status_data = '0;

  axi_slave u_axi_slave (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_sync_n),
    .core_rst_n        (core_rst_late_n),
    .test_mode         (test_mode),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .request_strobe    (request_strobe),
    .answer_toggle     (answer_toggle),
    .answer_read_data  (answer_read_data),
    .answer_error      (answer_error)
  );

  register_file u_register_file (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .cfg_rst_n             (cfg_rst_late_n),
    .test_mode             (test_mode),
    .request_toggle        (request_toggle),
    .request_write         (core_request_write),
    .request_address       (core_request_address),
    .request_write_data    (request_write_data),
    .request_strobe        (core_request_strobe),
    .answer_toggle         (answer_toggle),
    .answer_read_data      (answer_read_data),
    .answer_error          (answer_error),
    .vactive               (vactive),
    .fr_line_period        (fr_line_period),
    .fr_frame_lines        (fr_frame_lines),
    .lock_delay            (lock_delay),
    .min_line_period       (min_line_period),
    .line_timeout          (line_timeout),
    .pll_trim              (pll_trim),
    .freerun_request       (freerun_request),
    .segment_enable        (segment_enable),
    .error_clear           (error_clear),
    .segment_status_address(segment_status_address),
    .segment_status_data   (segment_status_data),
    .segment_locked        (4'd0),
    .segment_error         (4'd0),
    .frame_start           (1'b0),
    .line_overflow         (4'd0),
    .line_timeout_event    (1'b0),
    .parity_error          (1'b0),
    .mode_change           (1'b0),
    .freerun_active        (1'b1),
    .acquiring             (1'b0),
    .line_period           (22'd0),
    .scanout_crc           (128'd0),
    .irq                   (irq)
  );

  // Failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t: error: %s", $realtime, message);
  endfunction

  // Edges of each clock
  realtime cfg_edge = 0.0;
  realtime core_edge = 0.0;
  logic checking = 1'b0;

  always @(posedge cfg_clk) cfg_edge = $realtime;

  always @(posedge core_clk) core_edge = $realtime;

  // Registers that must change together change only at an edge of their own
  // clock. The front end's acceptance and response registers may also clear
  // at once on its own reset, the core's answer on the configuration reset as
  // the core sees it. The held request has no such exception: the core may be
  // performing a write from it when the configuration reset arrives.
  always @(axi_awready or axi_arready or u_axi_slave.pending or u_axi_slave.request_in_core or axi_bvalid
           or axi_bresp or axi_rvalid or axi_rresp or axi_rdata) begin
    if (checking && $realtime != cfg_edge && cfg_rst_sync_n) begin
      fail("front end acceptance or response changed between configuration edges");
    end
  end

  // Enables of those registers, on each side, follow the same rule: a reset
  // of the other side reaches them only at an edge of their own clock. The
  // ready enables also follow the master's valids.
  realtime master_change = 0.0;

  always @(axi_awvalid or axi_wvalid or axi_arvalid) master_change = $realtime;

  always @(u_axi_slave.respond or u_axi_slave.respond_error or u_axi_slave.request_live) begin
    if (checking && $realtime != cfg_edge && cfg_rst_sync_n) begin
      fail("front end response enable changed between configuration edges");
    end
  end

  always @(u_axi_slave.write_raise or u_axi_slave.read_raise) begin
    if (checking && $realtime != cfg_edge && $realtime != master_change && cfg_rst_sync_n) begin
      fail("front end ready enable changed between configuration edges");
    end
  end

  always @(u_register_file.answer_due or u_register_file.access_start or u_register_file.access_wait
           or u_register_file.write_access) begin
    if (checking && $realtime != core_edge && core_rst_sync_n) begin
      fail("register file write enable changed between core edges");
    end
  end

  // Every access that the core starts was handed over by the front end, and
  // not dropped by a core reset since
  logic handed = 1'b0;

  always @(request_toggle) begin
    if (u_axi_slave.handshake_rst_n) handed = 1'b1;
  end

  always @(negedge core_rst_n) handed = 1'b0;

  always @(posedge core_clk) begin
    if (u_register_file.access_start) begin
      if (checking && !handed) fail("core started an access that the front end did not hand over");
      handed = 1'b0;
    end
  end

  always @(request_write or request_address or request_write_data or request_strobe) begin
    if (checking && $realtime != cfg_edge) fail("held request changed between configuration edges");
  end

  always @(answer_read_data or answer_error) begin
    if (checking && $realtime != core_edge && u_register_file.cfg_rst_core_n) begin
      fail("held answer changed between core edges");
    end
  end

  // Late resolution. With this set, the first stage of the synchronizer that
  // tells each side of the other side's reset keeps its old value at the first
  // edge after that reset arrives, as a metastable stage may, while the
  // handshake synchronizers take every change at once.
  logic late_resolution = 1'b0;

  always @(negedge core_rst_late_n) begin
    if (late_resolution) begin
      force u_axi_slave.u_core_running_sync.sync_meta = 1'b1;
      @(posedge cfg_clk);
      #0.1;
      release u_axi_slave.u_core_running_sync.sync_meta;
    end
  end

  always @(negedge cfg_rst_late_n) begin
    if (late_resolution) begin
      force u_register_file.u_cfg_running_sync.sync_meta = 1'b1;
      @(posedge core_clk);
      #0.1;
      release u_register_file.u_cfg_running_sync.sync_meta;
    end
  end

  // Master. It drives 1 ns after an edge and takes a transfer or a response at
  // the edge at which its own view shows the ready or the valid. Its reset is
  // cfg_rst_n, which abandons the access, however short.
  logic outstanding = 1'b0;
  int cfg_resets = 0;

  always @(negedge cfg_rst_n) cfg_resets++;

  always @(posedge cfg_clk) begin
    if (checking && (seen_bvalid || seen_rvalid) && !outstanding) fail("response without an access");
  end

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [1:0] response, output logic [31:0] read_data,
                        output logic answered);
    int waited;
    logic taken;
    int resets_before;
    resets_before = cfg_resets;
    answered = 1'b0;
    taken = 1'b0;
    response = 'x;
    read_data = 'x;
    cfg_tick();
    if (write) begin
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end

    // Transfer
    for (waited = 0; waited < 40 && cfg_resets == resets_before; waited++) begin
      @(posedge cfg_clk);
      if (write ? seen_awready && seen_wready : seen_arready) begin
        taken = cfg_resets == resets_before;
        break;
      end
    end
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (!taken) begin
      if (cfg_resets == resets_before) fail($sformatf("access to %h never accepted", address));
      return;
    end
    outstanding = 1'b1;

    // Response
    if (write) axi_bready = 1'b1;
    else axi_rready = 1'b1;
    for (waited = 0; waited < 40 && cfg_resets == resets_before; waited++) begin
      @(posedge cfg_clk);
      if (write ? seen_bvalid : seen_rvalid) begin
        answered = cfg_resets == resets_before;
        response = write ? seen_bresp : seen_rresp;
        read_data = seen_rdata;
        break;
      end
    end
    #1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    outstanding = 1'b0;
    if (!answered && cfg_resets == resets_before) fail($sformatf("access to %h accepted but never answered", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    logic [31:0] unused;
    logic answered;
    access(1'b1, address, data, strobe, response, unused, answered);
    if (answered && response !== OKAY) fail($sformatf("write %h answered %b", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    access(1'b0, address, 32'd0, 4'd0, response, data, answered);
    if (answered && (response !== OKAY || data !== expected)) begin
      fail($sformatf("read %h answered %b with %h, expected %h", address, response, data, expected));
    end
  endtask

  task automatic release_after(input logic core, input int cfg_clocks);
    repeat (cfg_clocks) @(posedge cfg_clk);
    #3;
    if (core) core_rst_n = 1'b1;
    else cfg_rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
  endtask

  // A core reset that reaches the front end a fraction of a clock before the
  // edge at which a raised ready is taken. The master sees the ready high at
  // that edge and so hands over the transfer, which must be answered, with
  // SLVERR since the core side is in reset.
  task automatic test_ready_at_core_reset();
    realtime offsets [4] = '{1.5, 2.5, 3.5, 4.5};
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    $display("test: core reset just before the edge that takes a raised ready");
    for (int write = 0; write < 2; write++) begin
      foreach (offsets[k]) begin
        write_ok(PLL_TRIM, 32'h0000_5A5A, 4'h3);
        fork
          access(1'(write), PLL_TRIM, 32'h0000_1234, 4'h3, response, data, answered);
          begin
            @(posedge axi_awready or posedge axi_arready);
            #(CFG_PERIOD - offsets[k]);
            core_rst_n = 1'b0;
          end
        join
        if (answered && response !== SLVERR) begin
          fail($sformatf("access taken in a core reset answered %b (write %0d, %0.1f ns)", response, write,
                         offsets[k]));
        end
        if (answered && !write && data !== 32'd0) fail($sformatf("read taken in a core reset returned %h", data));
        release_after(1'b1, 4);
        read_expect(PLL_TRIM, 32'h0000_8000);
      end
    end
  endtask

  // A core reset a fraction of a clock before the edge at which the front end
  // takes a read answer. The answer may be taken as it was, or replaced by
  // SLVERR with read data 0, but never partly cleared.
  task automatic test_answer_at_core_reset();
    realtime offsets [5] = '{0.3, 0.6, 0.9, 1.5, 3.0};
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    $display("test: core reset just before the edge that takes a read answer");
    foreach (offsets[k]) begin
      write_ok(PLL_TRIM, 32'h0000_A5C3, 4'h3);
      fork
        access(1'b0, PLL_TRIM, 32'd0, 4'd0, response, data, answered);
        begin
          @(u_axi_slave.answer_sync);
          #(CFG_PERIOD - offsets[k]);
          core_rst_n = 1'b0;
        end
      join
      if (!answered) fail("read met by a core reset got no answer");
      else if (!(response === OKAY && data === 32'h0000_A5C3) && !(response === SLVERR && data === 32'd0)) begin
        fail($sformatf("read met by a core reset %0.1f ns before the edge answered %b with %h", offsets[k],
                       response, data));
      end
      release_after(1'b1, 4);
      read_expect(PLL_TRIM, 32'h0000_8000);
    end
  endtask

  // A configuration reset a fraction of a core clock before the edge at which
  // the register file performs a write of CTRL. The write may happen or not,
  // but the register takes either its old value or the whole new one.
  task automatic test_write_at_cfg_reset();
    realtime offsets [5] = '{0.3, 0.6, 0.9, 1.5, 3.0};
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    $display("test: configuration reset just before the edge that performs a write");
    foreach (offsets[k]) begin
      write_ok(CTRL, 32'h0000_00A0, 4'h1);
      fork
        access(1'b1, CTRL, 32'h0000_00F0, 4'h1, response, data, answered);
        begin
          @(posedge u_register_file.answer_due);
          #(CORE_PERIOD - offsets[k]);
          cfg_rst_n = 1'b0;
        end
      join
      release_after(1'b0, 4);
      if (!((segment_enable === 4'hA || segment_enable === 4'hF) && freerun_request === 1'b0)) begin
        fail($sformatf("CTRL write met by a configuration reset %0.1f ns before the edge left SEG_ENABLE %b",
                       offsets[k], segment_enable));
      end
      read_expect(CTRL, {24'd0, segment_enable, 4'd0});
    end
  endtask

  // A core reset between two configuration edges: while an answer is being
  // taken, while a read waits for its ready, and while an access waits in the
  // core. Each access ends with OKAY and its data or with SLVERR and 0.
  task automatic test_core_reset_between_edges();
    realtime offsets [4] = '{2.0, 5.0, 9.0, 13.0};
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    $display("test: core reset between configuration edges");
    for (int state = 0; state < 3; state++) begin
      foreach (offsets[k]) begin
        write_ok(PLL_TRIM, 32'h0000_3C3C, 4'h3);
        fork
          access(1'b0, PLL_TRIM, 32'd0, 4'd0, response, data, answered);
          begin
            case (state)
              0: @(posedge u_axi_slave.answer_event);
              1: @(posedge axi_arvalid);
              default: @(posedge u_axi_slave.pending);
            endcase
            @(posedge cfg_clk);
            #(offsets[k]);
            core_rst_n = 1'b0;
          end
        join
        if (!answered) fail("read met by a core reset got no answer");
        else if (!(response === OKAY && data === 32'h0000_3C3C) && !(response === SLVERR && data === 32'd0)) begin
          fail($sformatf("read met by a core reset (state %0d, %0.1f ns) answered %b with %h", state, offsets[k],
                         response, data));
        end
        release_after(1'b1, 4);
        read_expect(PLL_TRIM, 32'h0000_8000);
      end
    end
  endtask

  // Core resets shorter than a configuration clock, at every phase of an
  // access from a clock before its valids to its response. An OKAY write may
  // have been performed before or after the reset, so PLL_TRIM holds the new
  // value or the reset value, and a write that ends with SLVERR must not be
  // performed after the reset. A read answers OKAY with the value from before
  // or after the reset, never with the answer of the read before it (ID), or
  // SLVERR with 0. The next accesses get their own answers.
  task automatic test_short_core_resets();
    realtime widths [3] = '{0.5, 3.0, 9.0};
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    logic [31:0] value;
    logic [1:0] trim_response;
    logic [31:0] trim;
    logic trim_answered;
    $display("test: short core resets during a write or a read");
    for (int write = 0; write < 2; write++) begin
      foreach (widths[w]) begin
        for (int step = 0; step < 140; step++) begin
          value = 32'h0000_1000 + 32'(step) + 32'(w * 256);
          // An odd count of answers since the last reset leaves answer_toggle
          // high, so that the reset's clear of it can look like an answer
          write_ok(PLL_TRIM, value ^ 32'h0000_0F00, 4'h3);
          if (step % 2) read_expect(PLL_TRIM, value ^ 32'h0000_0F00);
          read_expect(ID, 32'h4D534F01);
          fork
            access(1'(write), PLL_TRIM, value, 4'h3, response, data, answered);
            begin
              #(1.3 * step);
              core_rst_n = 1'b0;
              #(widths[w]);
              core_rst_n = 1'b1;
            end
          join
          repeat (8) @(posedge cfg_clk);
          access(1'b0, PLL_TRIM, 32'd0, 4'd0, trim_response, trim, trim_answered);
          if (!answered) begin
            fail("access met by a short core reset got no answer");
          end else if (write && (trim_response !== OKAY
                                 || !(trim === 32'h0000_8000 || (trim === value && response === OKAY)))) begin
            fail($sformatf("write answered %b around a short core reset (%0.1f ns, %0.1f ns wide) left PLL_TRIM %h",
                           response, 1.3 * step, widths[w], trim));
          end else if (!write && !(response === SLVERR && data === 32'd0)
                       && !(response === OKAY && (data === (value ^ 32'h0000_0F00) || data === 32'h0000_8000))) begin
            fail($sformatf("read around a short core reset (%0.1f ns, %0.1f ns wide) answered %b with %h",
                           1.3 * step, widths[w], response, data));
          end
          write_ok(PLL_TRIM, 32'h0000_2222, 4'h3);
          read_expect(PLL_TRIM, 32'h0000_2222);
          read_expect(ID, 32'h4D534F01);
        end
      end
    end
  endtask

  // Configuration resets shorter than a clock, at every phase of a write of
  // CTRL from a clock before its valids. The register keeps its old value or takes the whole new one, and
  // the next accesses are answered as usual.
  task automatic test_short_cfg_resets();
    realtime widths [3] = '{0.5, 3.0, 9.0};
    logic [1:0] response;
    logic [31:0] data;
    logic answered;
    $display("test: short configuration resets during a write");
    foreach (widths[w]) begin
      for (int step = 0; step < 140; step++) begin
        write_ok(CTRL, 32'h0000_0050, 4'h1);
        fork
          access(1'b1, CTRL, 32'h0000_00A0, 4'h1, response, data, answered);
          begin
            #(1.3 * step);
            cfg_rst_n = 1'b0;
            #(widths[w]);
            cfg_rst_n = 1'b1;
          end
        join
        repeat (8) @(posedge cfg_clk);
        if (segment_enable !== 4'h5 && segment_enable !== 4'hA) begin
          fail($sformatf("CTRL write met by a short configuration reset left SEG_ENABLE %b", segment_enable));
        end
        read_expect(CTRL, {24'd0, segment_enable, 4'd0});
        read_expect(ID, 32'h4D534F01);
      end
    end
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
    checking = 1'b1;
    read_expect(ID, 32'h4D534F01);
    write_ok(PLL_TRIM, 32'h0000_0F0F, 4'h3);
    read_expect(PLL_TRIM, 32'h0000_0F0F);
    test_ready_at_core_reset();
    test_answer_at_core_reset();
    test_write_at_cfg_reset();
    test_core_reset_between_edges();
    test_short_core_resets();
    test_short_cfg_resets();
    $display("test: the short resets again, each side resolving the other side's reset a clock late");
    late_resolution = 1'b1;
    test_core_reset_between_edges();
    test_short_core_resets();
    test_short_cfg_resets();
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("error: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
