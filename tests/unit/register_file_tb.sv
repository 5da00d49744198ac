// Unit test of the AXI front end and the register file together
`timescale 1ns / 1ps

module register_file_tb;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PLL_TRIM = 12'h014;
  localparam logic [11:0] LINE_PERIOD = 12'h018;
  localparam logic [11:0] FRAME_COUNT = 12'h01C;
  localparam logic [11:0] FR_LINE_PERIOD = 12'h020;
  localparam logic [11:0] FR_FRAME_LINES = 12'h024;
  localparam logic [11:0] VACTIVE = 12'h028;
  localparam logic [11:0] LOCK_DELAY = 12'h02C;
  localparam logic [11:0] MIN_LINE_PERIOD = 12'h030;
  localparam logic [11:0] LINE_TIMEOUT = 12'h034;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h038;
  localparam logic [11:0] SCANOUT_CRC0 = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Core edges from a change of request_toggle to the edge that performs the
  // access. The tests that meet an access with a hardware event use it, and
  // their control cases one clock either side show that it is right.
  localparam int ACCESS_EDGE = 9;

  localparam int SHADOWS = 7;
  localparam logic [11:0] SHADOW_ADDRESS [SHADOWS] = '{PLL_TRIM, FR_LINE_PERIOD, FR_FRAME_LINES, VACTIVE,
                                                        LOCK_DELAY, MIN_LINE_PERIOD, LINE_TIMEOUT};
  localparam logic [15:0] SHADOW_MASK [SHADOWS] = '{16'hFFFF, 16'h0FFF, 16'h0FFF, 16'h0FFF, 16'h001F, 16'h0FFF,
                                                     16'hFFFF};
  localparam logic [15:0] SHADOW_RESET [SHADOWS] = '{16'h8000, 16'd500, 16'd2166, 16'd2160, 16'd8, 16'd490,
                                                      16'd4000};

  // Clocks, rising edges aligned
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    #3.846;
    forever begin
      core_clk = ~core_clk;
      #3.846;
    end
  end

  initial begin
    #3.846;
    forever begin
      cfg_clk = ~cfg_clk;
      #7.692;
    end
  end

  // Resets, synchronized as the top does
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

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

  // AXI master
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

  // Handshake between the two units
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        answer_toggle;
  logic [31:0] answer_read_data;
  logic        answer_error;

  // Register file outputs
  logic [11:0] vactive;
  logic [11:0] fr_line_period;
  logic [11:0] fr_frame_lines;
  logic [4:0]  lock_delay;
  logic [11:0] min_line_period;
  logic [15:0] line_timeout;
  logic [15:0] pll_trim;
  logic        freerun_request;
  logic [3:0]  segment_enable;
  logic        error_clear;
  logic [3:0]  segment_status_address;
  logic        irq;

  // Data path inputs
  logic [127:0] segment_status_data;
  logic [3:0]   segment_locked = '0;
  logic [3:0]   segment_error = '0;
  logic         frame_start = 1'b0;
  logic [3:0]   line_overflow = '0;
  logic         line_timeout_event = 1'b0;
  logic         parity_error = 1'b0;
  logic         mode_change = 1'b0;
  logic         freerun_active = 1'b1;
  logic         acquiring = 1'b0;
  logic [21:0]  line_period = '0;
  logic [127:0] scanout_crc = '0;

  axi_slave u_axi_slave (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_sync_n),
    .core_rst_n        (core_rst_n),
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
    .cfg_rst_n             (cfg_rst_n),
    .test_mode             (test_mode),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_strobe        (request_strobe),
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
    .segment_locked        (segment_locked),
    .segment_error         (segment_error),
    .frame_start           (frame_start),
    .line_overflow         (line_overflow),
    .line_timeout_event    (line_timeout_event),
    .parity_error          (parity_error),
    .mode_change           (mode_change),
    .freerun_active        (freerun_active),
    .acquiring             (acquiring),
    .line_period           (line_period),
    .scanout_crc           (scanout_crc),
    .irq                   (irq)
  );

  // Status window as the top wires it: a boundary register on the address,
  // the segment's word two clocks after its address, and a boundary register
  // on the data
  logic [31:0]  status_table [4][16];
  logic [3:0]   status_address_out = '0;
  logic [3:0]   status_address_seen = '0;
  logic [127:0] status_words = '0;

  always @(posedge core_clk) begin
    status_address_out <= segment_status_address;
    status_address_seen <= status_address_out;
    for (int s = 0; s < 4; s++) status_words[32 * s +: 32] <= status_table[s][status_address_seen];
    segment_status_data <= status_words;
  end

  // Failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t: error: %s", $realtime, message);
  endfunction

  // The master is reset by the same pin
  always @(negedge cfg_rst_n) begin
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  end

  // Handshake counters. A change of a toggle while both raw resets are high is
  // a request or an answer, because the clears happen only while a reset is
  // asserted.
  int requests = 0;
  int answers = 0;
  int core_resets = 0;
  int cfg_resets = 0;

  always @(request_toggle) if (cfg_rst_n && core_rst_n) requests++;

  always @(answer_toggle) if (cfg_rst_n && core_rst_n) answers++;

  always @(negedge core_rst_n) core_resets++;

  always @(negedge cfg_rst_n) cfg_resets++;

  // An access abandoned by a reset is never answered
  always @(negedge core_rst_n or negedge cfg_rst_n) requests = answers;

  // Writes of IRQ_ENABLE performed. A configuration reset may meet the clock
  // in which the core side performs a write, which is then performed whole
  // but not answered, so the reset sweep's reference model counts them here.
  int performed = 0;

  always @(posedge core_clk) begin
    if (u_register_file.write_irq_enable) performed++;
  end

  always @(posedge core_clk) begin
    if (answers > requests) fail($sformatf("core side made an access nobody asked for (%0d answers, %0d requests)",
                                           answers, requests));
  end

  // Counts taken when a ready or a response valid rises
  int accept_core_resets;
  int accept_answers;
  int response_core_resets;
  int response_answers;

  // The front end sees a core reset through a synchronizer, up to three
  // configuration edges after the pin falls, and an access whose ready rises
  // in that time ends with SLVERR like one raised before the reset. In test
  // mode the reset bypasses the synchronizers.
  int core_resets_at [4] = '{0, 0, 0, 0};

  always @(posedge cfg_clk) begin
    for (int i = 3; i > 0; i--) core_resets_at[i] = core_resets_at[i - 1];
    core_resets_at[0] = core_resets;
  end

  always @(posedge axi_awready or posedge axi_arready) begin
    accept_core_resets = test_mode ? core_resets : core_resets_at[3];
    accept_answers = answers;
  end

  // A response valid at an edge reflects every core reset that fell two
  // configuration edges before it
  int response_seen_core_resets;

  always @(posedge axi_bvalid or posedge axi_rvalid) begin
    response_seen_core_resets = test_mode ? core_resets : core_resets_at[2];
    response_core_resets = core_resets;
    response_answers = answers;
  end

  // Transfers as the edge sees them
  int write_handshakes = 0;
  int read_handshakes = 0;

  always @(posedge cfg_clk) begin
    if (axi_awvalid && axi_awready) write_handshakes++;
    if (axi_arvalid && axi_arready) read_handshakes++;
  end

  // Bus rules: readies only out of reset, one access at a time, stable responses.
  // A ready is raised at the edge before its transfer, so the rule applies to
  // the state at that edge: a ready raised before a core reset is still taken
  // at the edge after it, and one may rise in the three edges in which the
  // front end has not yet seen the reset. A configuration reset clears the
  // readies at once.
  int quiet_edges = 0;
  int quiet_before = 0;
  logic bvalid_held = 1'b0;
  logic rvalid_held = 1'b0;
  logic [1:0] bresp_held;
  logic [1:0] rresp_held;
  logic [31:0] rdata_held;

  int cfg_resets_seen = 0;
  logic cfg_reset_since;

  always @(negedge cfg_rst_n or negedge core_rst_n or posedge cfg_rst_n or posedge core_rst_n) quiet_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_since = !cfg_rst_n || cfg_resets != cfg_resets_seen;
    if (cfg_rst_n && core_rst_n) quiet_edges++;
    cfg_resets_seen = cfg_resets;
    if ((axi_awready || axi_arready) && (cfg_reset_since || (quiet_before <= (test_mode ? 0 : 2)
                                                            && (test_mode || core_resets == core_resets_at[3])))) begin
      fail("ready raised before both sides left reset");
    end
    quiet_before = quiet_edges;
    if (axi_awready !== axi_wready) fail("awready and wready differ");
    if (axi_awready && axi_arready) fail("two accesses accepted at once");
    if (axi_awready && !(axi_awvalid && axi_wvalid)) fail("write accepted without both valids");
    if (axi_arready && !axi_arvalid) fail("read accepted without arvalid");
    if (!cfg_reset_since && bvalid_held && (!axi_bvalid || axi_bresp !== bresp_held)) begin
      fail("write response dropped or changed");
    end
    if (!cfg_reset_since && rvalid_held &&
        (!axi_rvalid || axi_rresp !== rresp_held || axi_rdata !== rdata_held)) begin
      fail("read response dropped or changed");
    end
    if (axi_bvalid && axi_rvalid) fail("two responses at once");
    bvalid_held = axi_bvalid && !axi_bready;
    rvalid_held = axi_rvalid && !axi_rready;
    bresp_held = axi_bresp;
    rresp_held = axi_rresp;
    rdata_held = axi_rdata;
  end

  // Error clear pulses are one clock long
  int error_clear_pulses = 0;
  logic error_clear_previous = 1'b0;

  always @(posedge core_clk) begin
    if (error_clear && error_clear_previous) fail("error_clear longer than one clock");
    if (error_clear && !error_clear_previous) error_clear_pulses++;
    error_clear_previous = error_clear;
  end

  // Access timing knobs and figures
  int aw_delay_max = 3;
  int w_delay_max = 3;
  int ready_delay_max = 3;
  int latency_max = 0;
  logic measure_latency = 1'b1;

  // The testbench drives and looks 1 ns after a rising edge, so that what it
  // sees is the state the next edge samples
  task automatic cfg_tick();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  // One AXI access. Returns when its response is taken, or at once when the
  // master's own reset (cfg_rst_n) is asserted, which abandons the access.
  task automatic axi_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response,
                            output logic [31:0] read_data, output logic aborted, output int accepted_core_resets);
    int aw_delay;
    int w_delay;
    int ready_delay;
    int latency;
    int waited;
    int cfg_resets_before;
    int core_resets_before;
    int handshakes;
    logic seen;

    cfg_resets_before = cfg_resets;
    core_resets_before = core_resets;
    aw_delay = $urandom_range(0, aw_delay_max);
    w_delay = $urandom_range(0, w_delay_max);
    ready_delay = $urandom_range(0, ready_delay_max);
    aborted = 1'b0;
    response = 2'bxx;
    read_data = 'x;
    accepted_core_resets = -1;
    latency = 0;
    waited = 0;
    seen = 1'b0;
    handshakes = write ? write_handshakes : read_handshakes;
    cfg_tick();

    // Address, data and acceptance
    forever begin
      if (write) begin
        if (waited == aw_delay) begin
          axi_awaddr = address;
          axi_awvalid = 1'b1;
        end
        if (waited == w_delay) begin
          axi_wdata = data;
          axi_wstrb = strobe;
          axi_wvalid = 1'b1;
        end
      end else if (waited == aw_delay) begin
        axi_araddr = address;
        axi_arvalid = 1'b1;
      end
      cfg_tick();
      if (write ? axi_awvalid && axi_wvalid : axi_arvalid) latency++;
      if (cfg_resets != cfg_resets_before) begin
        aborted = 1'b1;
        break;
      end
      if ((write ? write_handshakes : read_handshakes) != handshakes) begin
        accepted_core_resets = accept_core_resets;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("access to %h never accepted", address));
        break;
      end
    end
    if (write) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end else begin
      axi_arvalid = 1'b0;
    end
    if (cfg_resets != cfg_resets_before) aborted = 1'b1;

    // Response
    waited = 0;
    while (!aborted) begin
      if (write ? axi_bvalid : axi_rvalid) begin
        if (!seen && measure_latency && core_resets == core_resets_before) begin
          if (latency > latency_max) latency_max = latency;
          if (latency > 16) fail($sformatf("access to %h took %0d cfg clocks", address, latency));
        end
        seen = 1'b1;
        if (ready_delay <= 0) begin
          response = write ? axi_bresp : axi_rresp;
          read_data = axi_rdata;
          if (write) axi_bready = 1'b1;
          else axi_rready = 1'b1;
          cfg_tick();
          break;
        end
        ready_delay--;
      end else begin
        latency++;
      end
      cfg_tick();
      if (cfg_resets != cfg_resets_before) begin
        aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("access to %h never answered", address));
        break;
      end
    end
    if (write) axi_bready = 1'b0;
    else axi_rready = 1'b0;

    // Every answer belongs to this access, unless a core reset ended it. An
    // answer that reached the front end before it saw the reset may still end
    // the access with OKAY.
    if (!aborted && response !== 2'bxx) begin
      if (response_seen_core_resets != accepted_core_resets
          || (response_core_resets != accepted_core_resets && response !== OKAY)) begin
        if (response !== SLVERR) fail($sformatf("access to %h not ended with SLVERR by a core reset", address));
        if (!write && read_data !== 32'd0) fail("read ended by a core reset returned data");
      end else if (response_answers != accept_answers + 1) begin
        fail($sformatf("access to %h answered without its own answer (%0d then %0d)", address, accept_answers,
                       response_answers));
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic aborted;
    int accepted;
    axi_access(1'b1, address, data, strobe, response, unused_data, aborted, accepted);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic aborted;
    int accepted;
    axi_access(1'b0, address, 32'd0, 4'd0, response, data, aborted, accepted);
  endtask

  // Reference copy of the registers
  logic        model_freerun;
  logic [3:0]  model_segment_enable;
  logic [6:0]  model_irq_status;
  logic [6:0]  model_irq_enable;
  logic [15:0] model_shadow [SHADOWS];
  logic [15:0] model_force [SHADOWS];
  logic        model_commit_pending;
  logic [31:0] model_frame_count;
  logic [7:0]  model_overflow [4];
  int          model_error_clears;

  function automatic void model_reset();
    model_freerun = 1'b0;
    model_segment_enable = 4'hF;
    model_irq_status = '0;
    model_irq_enable = '0;
    for (int i = 0; i < SHADOWS; i++) begin
      model_shadow[i] = SHADOW_RESET[i];
      model_force[i] = SHADOW_RESET[i];
    end
    model_commit_pending = 1'b0;
    model_frame_count = '0;
    for (int s = 0; s < 4; s++) model_overflow[s] = '0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [15:0] mask;
    mask = {{8{strobe[1]}}, {8{strobe[0]}}};
    case (address)
      CTRL: begin
        if (strobe[0]) model_freerun = data[0];
        if (strobe[0]) model_segment_enable = data[7:4];
        if (strobe[1] && data[8]) model_commit_pending = 1'b1;
        if (strobe[1] && data[9]) begin
          model_error_clears++;
          for (int s = 0; s < 4; s++) model_overflow[s] = '0;
        end
      end
      IRQ_STATUS: if (strobe[0]) model_irq_status &= ~data[6:0];
      IRQ_ENABLE: if (strobe[0]) model_irq_enable = data[6:0];
      default: begin
        for (int i = 0; i < SHADOWS; i++) begin
          if (address == SHADOW_ADDRESS[i]) begin
            model_shadow[i] = ((model_shadow[i] & ~mask) | (data[15:0] & mask)) & SHADOW_MASK[i];
          end
        end
      end
    endcase
  endfunction

  function automatic void model_apply_commit();
    for (int i = 0; i < SHADOWS; i++) model_force[i] = model_shadow[i];
    model_commit_pending = 1'b0;
  endfunction

  function automatic void model_frame_start();
    model_frame_count++;
    model_irq_status[0] = 1'b1;
    if (model_commit_pending) model_apply_commit();
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address, output logic error);
    error = 1'b0;
    case (address)
      ID: return 32'h4D534F01;
      CTRL: return {24'd0, model_segment_enable, 3'd0, model_freerun};
      STATUS: return {20'd0, segment_error, segment_locked, 1'b0, model_commit_pending, acquiring, freerun_active};
      IRQ_STATUS: return {25'd0, model_irq_status};
      IRQ_ENABLE: return {25'd0, model_irq_enable};
      LINE_PERIOD: return {10'd0, line_period};
      FRAME_COUNT: return model_frame_count;
      OVERFLOW_COUNT: return {model_overflow[3], model_overflow[2], model_overflow[1], model_overflow[0]};
      default: begin
        for (int i = 0; i < SHADOWS; i++) if (address == SHADOW_ADDRESS[i]) return {16'd0, model_shadow[i]};
        for (int s = 0; s < 4; s++) if (address == SCANOUT_CRC0 + 12'(4 * s)) return scanout_crc[32 * s +: 32];
        if (address[11:8] == 4'h1 && address[1:0] == 2'b00) return status_table[address[7:6]][address[5:2]];
        error = 1'b1;
        return 32'd0;
      end
    endcase
  endfunction

  // Checked accesses
  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    logic error;
    void'(model_read(address, error));
    axi_write(address, data, strobe, response);
    if (response !== (error ? SLVERR : OKAY)) fail($sformatf("write %h: response %b", address, response));
    if (!error) model_write(address, data, strobe);
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    logic error;
    axi_read(address, data, response);
    expected = model_read(address, error);
    if (response !== (error ? SLVERR : OKAY)) fail($sformatf("read %h: response %b", address, response));
    if (data !== expected) fail($sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  task automatic check_outputs();
    logic [15:0] in_force [SHADOWS];
    in_force = '{pll_trim, 16'(fr_line_period), 16'(fr_frame_lines), 16'(vactive), 16'(lock_delay),
                 16'(min_line_period), line_timeout};
    for (int i = 0; i < SHADOWS; i++) begin
      if (in_force[i] !== model_force[i]) begin
        fail($sformatf("register %h in force is %h, expected %h", SHADOW_ADDRESS[i], in_force[i], model_force[i]));
      end
    end
    if (freerun_request !== model_freerun) fail("freerun_request");
    if (segment_enable !== model_segment_enable) fail("segment_enable");
    if (irq !== |(model_irq_status & model_irq_enable)) fail($sformatf("irq is %b", irq));
    if (error_clear_pulses != model_error_clears) begin
      fail($sformatf("%0d error_clear pulses, expected %0d", error_clear_pulses, model_error_clears));
    end
  endtask

  task automatic check_all();
    read_check(ID);
    read_check(CTRL);
    read_check(STATUS);
    read_check(IRQ_STATUS);
    read_check(IRQ_ENABLE);
    read_check(LINE_PERIOD);
    read_check(FRAME_COUNT);
    read_check(OVERFLOW_COUNT);
    for (int i = 0; i < SHADOWS; i++) read_check(SHADOW_ADDRESS[i]);
    for (int s = 0; s < 4; s++) read_check(SCANOUT_CRC0 + 12'(4 * s));
    check_outputs();
    if (answers != requests) fail("an access is still outstanding");
  endtask

  // Core-side events, each sampled at one core edge
  task automatic drive_frame_start();
    core_tick();
    frame_start = 1'b1;
    core_tick();
    frame_start = 1'b0;
  endtask

  task automatic pulse_frame_start();
    drive_frame_start();
    model_frame_start();
  endtask

  task automatic pulse_overflow(input logic [3:0] segments);
    core_tick();
    line_overflow = segments;
    core_tick();
    line_overflow = '0;
    if (segments != 0) model_irq_status[1] = 1'b1;
    for (int s = 0; s < 4; s++) if (segments[s] && model_overflow[s] != 8'hFF) model_overflow[s]++;
  endtask

  task automatic pulse_event(input int bit_index);
    core_tick();
    case (bit_index)
      2: line_timeout_event = 1'b1;
      4: parity_error = 1'b1;
      default: mode_change = 1'b1;
    endcase
    core_tick();
    line_timeout_event = 1'b0;
    parity_error = 1'b0;
    mode_change = 1'b0;
    model_irq_status[bit_index] = 1'b1;
  endtask

  task automatic set_segment_state(input logic [3:0] locked, input logic [3:0] error);
    core_tick();
    if (locked != segment_locked) model_irq_status[5] = 1'b1;
    if ((error & ~segment_error) != 0) model_irq_status[3] = 1'b1;
    segment_locked = locked;
    segment_error = error;
    core_tick();
  endtask

  // Waits so that a pulse task called next is sampled by the core edge that
  // performs the access (shift 0) or by one of its neighbours
  task automatic wait_before_access_edge(input int shift);
    @(request_toggle);
    repeat (ACCESS_EDGE - 2 + shift) @(posedge core_clk);
  endtask

  // Resets
  task automatic reset_pulse(input logic core, input realtime width);
    if (core) core_rst_n = 1'b0;
    else cfg_rst_n = 1'b0;
    #(width);
    if (core) core_rst_n = 1'b1;
    else cfg_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (8) @(posedge cfg_clk);
  endtask

  // Tests
  task automatic test_reset_values();
    logic [1:0] response;
    logic [31:0] data;
    $display("test: reset values and the first access after reset");
    model_reset();
    model_error_clears = 0;
    if (axi_awready || axi_arready) fail("ready during reset");

    // Access waiting from the first cycle after both resets
    cfg_tick();
    axi_arvalid = 1'b1;
    axi_araddr = ID;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    axi_read(ID, data, response);
    if (data !== 32'h4D534F01 || response !== OKAY) fail("first read after reset");
    check_all();
  endtask

  task automatic test_read_write_registers();
    logic [31:0] data;
    logic [3:0] strobe;
    logic [11:0] address;
    $display("test: read-write registers, byte strobes, shadows not in force before a commit");
    for (int i = 0; i < SHADOWS; i++) begin
      write_check(SHADOW_ADDRESS[i], 32'hFFFFFFFF, 4'hF);
      read_check(SHADOW_ADDRESS[i]);
      write_check(SHADOW_ADDRESS[i], 32'h00000000, 4'hF);
      read_check(SHADOW_ADDRESS[i]);
    end
    write_check(IRQ_ENABLE, 32'hFFFFFFFF, 4'hF);
    read_check(IRQ_ENABLE);
    write_check(IRQ_ENABLE, 32'h0, 4'hF);
    read_check(IRQ_ENABLE);
    write_check(CTRL, 32'hFFFFFCFF, 4'hF);
    read_check(CTRL);
    write_check(CTRL, 32'h00000000, 4'h1);
    read_check(CTRL);
    for (int n = 0; n < 120; n++) begin
      case ($urandom_range(0, 2))
        0: address = SHADOW_ADDRESS[$urandom_range(0, SHADOWS - 1)];
        1: address = IRQ_ENABLE;
        default: address = CTRL;
      endcase
      data = $urandom;
      strobe = 4'($urandom);
      if (address == CTRL) data[9:8] = 2'b00;
      write_check(address, data, strobe);
      read_check(address);
    end
    check_all();
  endtask

  task automatic test_commit();
    logic [31:0] value;
    $display("test: commit applies the shadows at the next frame start");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < SHADOWS; i++) begin
        value = round == 0 ? 32'hFFFF : round == 1 ? 32'h0 : $urandom;
        write_check(SHADOW_ADDRESS[i], value, 4'h3);
      end
      check_all();
      write_check(CTRL, 32'h100 | {model_segment_enable, 3'd0, model_freerun}, 4'h3);
      read_check(STATUS);
      check_outputs();
      pulse_frame_start();
      check_all();
    end

    // A commit written without its byte strobe does nothing
    write_check(VACTIVE, 32'h123, 4'h3);
    write_check(CTRL, 32'h300, 4'h1);
    pulse_frame_start();
    check_all();

    // A frame start without a commit applies nothing
    pulse_frame_start();
    check_all();
  endtask

  task automatic test_control();
    $display("test: control fields and error clear");
    write_check(CTRL, 32'h0000_00A1, 4'h1);
    check_all();
    write_check(CTRL, 32'h0000_0250, 4'h3);
    check_all();
    write_check(CTRL, 32'h0000_02F0, 4'h2);
    check_all();
    write_check(CTRL, 32'h0000_00F0, 4'h1);
    check_all();
  endtask

  task automatic test_status_inputs();
    $display("test: status, line period, scanout CRCs and segment windows");
    for (int n = 0; n < 6; n++) begin
      core_tick();
      freerun_active = 1'($urandom);
      acquiring = 1'($urandom);
      line_period = 22'($urandom);
      scanout_crc = {$urandom, $urandom, $urandom, $urandom};
      set_segment_state(4'($urandom), 4'($urandom));
      read_check(STATUS);
      read_check(LINE_PERIOD);
      for (int s = 0; s < 4; s++) read_check(SCANOUT_CRC0 + 12'(4 * s));
    end
    core_tick();
    freerun_active = 1'b1;
    acquiring = 1'b1;
    set_segment_state(4'hF, 4'hF);
    read_check(STATUS);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 16; k++) read_check(12'h100 + 12'(64 * s + 4 * k));
    end
    for (int n = 0; n < 40; n++) read_check(12'h100 + 12'(4 * $urandom_range(0, 63)));
    write_check(12'h184, 32'hFFFFFFFF, 4'hF);
    read_check(12'h184);
    model_irq_status = 7'h00;
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    check_all();
  endtask

  task automatic test_decode_errors();
    logic [11:0] bad [] = '{12'h03C, 12'h050, 12'h07C, 12'h080, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC, 12'h001, 12'h005,
                            12'h006, 12'h007, 12'h016, 12'h101, 12'h1FE, 12'h143};
    logic [11:0] read_only [] = '{ID, STATUS, LINE_PERIOD, FRAME_COUNT, OVERFLOW_COUNT, SCANOUT_CRC0, 12'h04C,
                                  12'h100, 12'h1FC};
    $display("test: unmapped and unaligned addresses, read-only registers");
    foreach (bad[i]) begin
      read_check(bad[i]);
      write_check(bad[i], 32'hFFFFFFFF, 4'hF);
    end

    // Unaligned writes that would change a register if the low bits were dropped
    write_check(CTRL + 12'd1, 32'h0000_03F1, 4'hF);
    write_check(IRQ_STATUS + 12'd2, 32'h7F, 4'hF);
    write_check(VACTIVE + 12'd3, 32'h456, 4'hF);
    foreach (read_only[i]) write_check(read_only[i], 32'hFFFFFFFF, 4'hF);
    check_all();
  endtask

  task automatic test_interrupts();
    $display("test: interrupt events, write-one-to-clear and the irq output");
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    for (int enable = 0; enable < 7; enable++) begin
      write_check(IRQ_ENABLE, 32'(1 << enable), 4'h1);
      for (int event_bit = 0; event_bit < 7; event_bit++) begin
        case (event_bit)
          0: pulse_frame_start();
          1: pulse_overflow(4'(1 << $urandom_range(0, 3)));
          3: begin
            set_segment_state(segment_locked, 4'h0);
            set_segment_state(segment_locked, 4'(1 << $urandom_range(0, 3)));
          end
          5: set_segment_state(segment_locked ^ 4'(1 << $urandom_range(0, 3)), segment_error);
          default: pulse_event(event_bit);
        endcase
        repeat (2) @(posedge core_clk);
        check_outputs();
        read_check(IRQ_STATUS);
        write_check(IRQ_STATUS, 32'(1 << event_bit), 4'h1);
        read_check(IRQ_STATUS);
        check_outputs();
      end
    end

    // A W1C without its byte strobe clears nothing
    pulse_frame_start();
    write_check(IRQ_STATUS, 32'h7F, 4'hE);
    read_check(IRQ_STATUS);

    // A segment error held high sets SEGMENT_ERROR once, and a fall sets nothing
    set_segment_state(segment_locked, 4'h0);
    set_segment_state(segment_locked, 4'h4);
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    set_segment_state(segment_locked, 4'h6);
    read_check(IRQ_STATUS);
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    repeat (4) @(posedge core_clk);
    set_segment_state(segment_locked, 4'h0);
    read_check(IRQ_STATUS);

    // Locks rising and falling
    set_segment_state(4'h0, 4'h0);
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    set_segment_state(4'h8, 4'h0);
    read_check(IRQ_STATUS);
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    set_segment_state(4'h0, 4'h0);
    read_check(IRQ_STATUS);

    // Every overflow segment sets LINE_OVERFLOW
    for (int s = 0; s < 4; s++) begin
      write_check(IRQ_STATUS, 32'h7F, 4'h1);
      pulse_overflow(4'(1 << s));
      read_check(IRQ_STATUS);
    end
    write_check(IRQ_ENABLE, 32'h7F, 4'h1);
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    check_all();
  endtask

  task automatic test_counters();
    $display("test: frame count and overflow counts");
    for (int n = 0; n < 37; n++) pulse_frame_start();
    for (int n = 0; n < 3; n++) pulse_overflow(4'b0001);
    for (int n = 0; n < 258; n++) pulse_overflow(4'b0100);
    for (int n = 0; n < 17; n++) pulse_overflow(4'b1000);
    for (int n = 0; n < 2; n++) pulse_overflow(4'b1010);
    check_all();
    write_check(CTRL, 32'h200 | {model_segment_enable, 3'd0, model_freerun}, 4'h2);
    check_all();
    for (int n = 0; n < 255; n++) pulse_overflow(4'b0001);
    pulse_overflow(4'b0011);
    pulse_overflow(4'b0011);
    check_all();
    write_check(CTRL, 32'h200, 4'h2);
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    check_all();
  endtask

  task automatic test_meeting_requests();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] count_before;
    $display("test: accesses that meet hardware updates in one clock");

    // W1C meeting a new frame start leaves the bit set, a clock earlier it clears
    for (int shift = -1; shift <= 1; shift++) begin
      pulse_frame_start();
      fork
        axi_write(IRQ_STATUS, 32'h01, 4'h1, response);
        begin
          wait_before_access_edge(shift);
          pulse_frame_start();
        end
      join
      if (response !== OKAY) fail("W1C that met a frame start was not OKAY");
      if (shift < 0) model_irq_status[0] = 1'b0;
      read_check(IRQ_STATUS);
    end

    // Commit in the frame start's clock waits for the next frame start
    for (int shift = 0; shift <= 1; shift++) begin
      write_check(LOCK_DELAY, 32'(5 + shift), 4'h1);
      fork
        axi_write(CTRL, 32'h100 | {model_segment_enable, 3'd0, model_freerun}, 4'h3, response);
        begin
          wait_before_access_edge(shift);
          pulse_frame_start();
        end
      join
      if (response !== OKAY) fail("commit that met a frame start was not OKAY");
      model_commit_pending = 1'b1;
      if (shift == 1) model_apply_commit();
      check_all();
      pulse_frame_start();
      check_all();
    end

    // Shadow write in the clock of the frame start that applies a commit
    for (int shift = 0; shift <= 1; shift++) begin
      write_check(CTRL, 32'h100 | {model_segment_enable, 3'd0, model_freerun}, 4'h3);
      fork
        axi_write(VACTIVE, 32'(1000 + shift), 4'h3, response);
        begin
          wait_before_access_edge(shift);
          drive_frame_start();
        end
      join
      if (response !== OKAY) fail("shadow write that met a frame start was not OKAY");
      if (shift == 0) model_frame_start();
      model_write(VACTIVE, 32'(1000 + shift), 4'h3);
      if (shift == 1) model_frame_start();
      check_all();
      pulse_frame_start();
      check_all();
    end

    // A counter read in the clock of its update returns the old value
    for (int shift = -1; shift <= 0; shift++) begin
      count_before = model_frame_count;
      fork
        axi_read(FRAME_COUNT, data, response);
        begin
          wait_before_access_edge(shift);
          pulse_frame_start();
        end
      join
      if (response !== OKAY) fail("counter read that met an update was not OKAY");
      if (data !== (shift < 0 ? count_before + 1 : count_before)) begin
        fail($sformatf("frame count read %0d, shift %0d", data, shift));
      end
    end

    // Overflow in the clock that clears the counters counts as the first.
    // The error_clear pulse comes in the clock after the write.
    for (int shift = -1; shift <= 0; shift++) begin
      pulse_overflow(4'b0110);
      fork
        axi_write(CTRL, 32'h200, 4'h2, response);
        begin
          wait_before_access_edge(shift + 1);
          pulse_overflow(4'b0010);
        end
      join
      if (response !== OKAY) fail("error clear that met an overflow was not OKAY");
      model_error_clears++;
      for (int s = 0; s < 4; s++) model_overflow[s] = '0;
      model_overflow[1] = 8'(shift + 1);
      check_all();
    end
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
  endtask

  task automatic test_bus_order();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int first;
    $display("test: write before a waiting read, read past a lone write address");
    aw_delay_max = 0;
    w_delay_max = 0;
    measure_latency = 1'b0;
    for (int n = 0; n < 4; n++) begin
      first = 0;
      fork
        axi_write(IRQ_ENABLE, 32'(n + 3), 4'h1, write_response);
        axi_read(IRQ_ENABLE, data, read_response);
        begin
          @(posedge axi_awready or posedge axi_arready);
          first = axi_awready ? 1 : 2;
        end
      join
      model_write(IRQ_ENABLE, 32'(n + 3), 4'h1);
      if (first != 1) fail("read went ahead of a waiting write");
      if (write_response !== OKAY || read_response !== OKAY) fail("write and read that met were not OKAY");
      if (data !== 32'(n + 3)) fail("read did not see the write that went first");
    end
    measure_latency = 1'b1;

    // Address of a write without its data does not hold up a read
    cfg_tick();
    axi_awvalid = 1'b1;
    axi_awaddr = IRQ_ENABLE;
    read_check(IRQ_ENABLE);
    read_check(ID);
    if (axi_awready) fail("write accepted without data");
    axi_wvalid = 1'b1;
    axi_wdata = 32'h15;
    axi_wstrb = 4'h1;
    do cfg_tick(); while (!axi_awready);
    cfg_tick();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do cfg_tick(); while (!axi_bvalid);
    cfg_tick();
    axi_bready = 1'b0;
    model_write(IRQ_ENABLE, 32'h15, 4'h1);

    // Slow response takers
    aw_delay_max = 3;
    w_delay_max = 3;
    ready_delay_max = 12;
    for (int n = 0; n < 10; n++) write_check(PLL_TRIM, $urandom, 4'($urandom));
    ready_delay_max = 3;
    check_all();
  endtask

  // One access met by a reset pulse at every offset. The access writes
  // IRQ_ENABLE or reads PLL_TRIM, and the next access starts as soon as the
  // raw reset ends.
  task automatic reset_sweep(input logic core, input realtime width, input logic parity, input logic write);
    logic [1:0] response;
    logic [31:0] data;
    logic aborted;
    int accepted;
    int performed_before;
    int performed_after;
    int core_resets_before;
    logic [6:0] value;
    logic [15:0] trim;
    logic [15:0] trim_before;
    logic [31:0] read_data;
    logic [1:0] read_response;

    for (int offset = 0; offset < 34; offset++) begin
      trim = 16'($urandom);
      write_check(PLL_TRIM, {16'd0, trim}, 4'h3);
      if (request_toggle !== parity) read_check(ID);
      if (request_toggle !== parity) fail("toggle parity not reached");
      value = 7'($urandom);
      if (value == model_irq_enable) value = ~value;
      performed_before = performed;
      core_resets_before = core_resets;
      trim_before = model_shadow[0];
      fork
        axi_access(write, write ? IRQ_ENABLE : PLL_TRIM, {25'd0, value}, 4'h1, response, data, aborted, accepted);
        begin
          cfg_tick();
          repeat (offset) @(posedge core_clk);
          #(1.0 + 2.5 * (offset % 2));
          reset_pulse(core, width);
        end
      join

      // The master's next access waits from the end of its own reset
      if (aborted) begin
        wait (cfg_rst_n);
        axi_read(IRQ_ENABLE, read_data, read_response);
      end
      performed_after = performed;

      // Reference after the reset
      if (core) begin
        if (accepted != core_resets_before && response === OKAY) begin
          model_reset();
          if (write) model_write(IRQ_ENABLE, {25'd0, value}, 4'h1);
        end else begin
          model_reset();
        end
        if (!write && response === OKAY && accepted == core_resets_before && data !== {16'd0, trim_before}) begin
          fail($sformatf("read before a core reset returned %h", data));
        end
        if (!write && response === OKAY && accepted != core_resets_before && data !== 32'h8000) begin
          fail($sformatf("read after a core reset returned %h", data));
        end
      end else begin
        if (write && performed_after == performed_before + 1) model_write(IRQ_ENABLE, {25'd0, value}, 4'h1);
        if (!aborted && (response !== OKAY || (!write && data !== {16'd0, trim_before}))) begin
          fail("access answered before a configuration reset was wrong");
        end
        if (aborted && read_response !== OKAY) fail("first read after a configuration reset failed");
        if (aborted && read_data !== {25'd0, model_irq_enable}) begin
          fail($sformatf("first read after a configuration reset returned %h", read_data));
        end
      end

      // An access raised in the clocks in which the front end has not yet seen
      // the reset ends with SLVERR, so the checks wait for it
      settle();
      read_check(IRQ_ENABLE);
      read_check(PLL_TRIM);
      check_outputs();
      if (answers != requests) fail("access outstanding after a reset");
      if (errors != 0) begin
        $display("reset sweep stopped: core %0d width %0.3f parity %0d write %0d offset %0d", core, width, parity,
                 write, offset);
        break;
      end
    end
  endtask

  task automatic test_resets();
    realtime widths [3] = '{7.692, 15.384, 46.152};
    $display("test: each reset alone, at every offset in an access, both toggle parities");
    write_check(IRQ_STATUS, 32'h7F, 4'h1);
    for (int core = 0; core < 2; core++) begin
      foreach (widths[w]) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int write = 0; write < 2; write++) begin
            if (errors == 0) reset_sweep(1'(core), widths[w], 1'(parity), 1'(write));
          end
        end
      end
    end

    // A configuration reset leaves every core register as it was
    for (int i = 0; i < SHADOWS; i++) write_check(SHADOW_ADDRESS[i], $urandom, 4'h3);
    write_check(CTRL, 32'h1A1, 4'h3);
    pulse_frame_start();
    for (int i = 0; i < SHADOWS; i++) write_check(SHADOW_ADDRESS[i], $urandom, 4'h3);
    write_check(IRQ_ENABLE, 32'h55, 4'h1);
    pulse_overflow(4'hF);
    for (int parity = 0; parity < 2; parity++) begin
      if (request_toggle !== 1'(parity)) read_check(ID);
      cfg_tick();
      #1;
      reset_pulse(1'b0, 7.692);
      check_all();
      repeat (3) @(posedge core_clk);
      #1.5;
      reset_pulse(1'b0, 200.0);
      check_all();
    end
  endtask

  // With the reset synchronizers bypassed, a reset can be shorter than the
  // handshake synchronizers, and only their clears keep the two sides in step.
  // The read waits from before the reset, so it is accepted at once.
  task automatic test_short_resets_in_test_mode();
    $display("test: resets shorter than a clock in test mode, both toggle parities");
    test_mode = 1'b1;
    for (int core = 0; core < 2; core++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int write = 0; write < 2; write++) begin
          if (errors == 0) reset_sweep(1'(core), 3.0, 1'(parity), 1'(write));
        end
      end
    end
    test_mode = 1'b1;
    settle();
    for (int core = 0; core < 2; core++) begin
      for (int parity = 0; parity < 2; parity++) begin
        write_check(IRQ_ENABLE, 32'(8'h2A + parity), 4'h1);
        if (request_toggle !== 1'(parity)) read_check(ID);
        cfg_tick();
        axi_araddr = IRQ_ENABLE;
        axi_arvalid = 1'b1;
        #2;
        reset_pulse(1'(core), 3.0);
        if (core) model_reset();
        read_check(IRQ_ENABLE);
        read_check(PLL_TRIM);
        check_outputs();
        if (answers != requests) fail("access outstanding after a short reset");
      end
    end
    test_mode = 1'b0;
    settle();
  endtask

  // Sequence
  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 16; k++) status_table[s][k] = $urandom;
    end
    model_error_clears = 0;
    $timeformat(-9, 3, " ns", 0);
    #100;
    test_reset_values();
    test_read_write_registers();
    test_commit();
    test_control();
    test_status_inputs();
    test_decode_errors();
    test_interrupts();
    test_counters();
    test_meeting_requests();
    test_bus_order();
    test_resets();
    test_short_resets_in_test_mode();
    settle();
    check_all();
    $display("longest access: %0d cfg clocks", latency_max);
    $display("accesses: %0d requests, %0d core resets, %0d configuration resets", requests, core_resets, cfg_resets);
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
