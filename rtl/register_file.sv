// Configuration and status registers of the block, in the core clock domain.
// Each AXI access arrives as a change of request_toggle, with its address,
// data and strobes held by the front end. We perform it once and answer by
// changing answer_toggle, with the read data and error held beside it. Timing
// and trim registers are written as shadows and take effect at the first
// frame start after a commit.
module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,

  // Access from the AXI front end
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_write_data,
  input  logic [3:0]   request_strobe,
  output logic         answer_toggle,
  output logic [31:0]  answer_read_data,
  output logic         answer_error,

  // Timing in force
  output logic [11:0]  vactive,
  output logic [11:0]  fr_line_period,
  output logic [11:0]  fr_frame_lines,
  output logic [4:0]   lock_delay,
  output logic [11:0]  min_line_period,
  output logic [15:0]  line_timeout,
  output logic [15:0]  pll_trim,

  // Control
  output logic         freerun_request,
  output logic [3:0]   segment_enable,
  output logic         error_clear,

  // Segment status window
  output logic [3:0]   segment_status_address,
  input  logic [127:0] segment_status_data,
  input  logic [3:0]   segment_locked,
  input  logic [3:0]   segment_error,

  // Panel events and state
  input  logic         frame_start,
  input  logic [3:0]   line_overflow,
  input  logic         line_timeout_event,
  input  logic         parity_error,
  input  logic         mode_change,
  input  logic         freerun_active,
  input  logic         acquiring,
  input  logic [21:0]  line_period,
  input  logic [127:0] scanout_crc,
  output logic         irq
);

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_PLL_TRIM = 12'h014;
  localparam logic [11:0] ADDRESS_LINE_PERIOD = 12'h018;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_FR_LINE_PERIOD = 12'h020;
  localparam logic [11:0] ADDRESS_FR_FRAME_LINES = 12'h024;
  localparam logic [11:0] ADDRESS_VACTIVE = 12'h028;
  localparam logic [11:0] ADDRESS_LOCK_DELAY = 12'h02C;
  localparam logic [11:0] ADDRESS_MIN_LINE_PERIOD = 12'h030;
  localparam logic [11:0] ADDRESS_LINE_TIMEOUT = 12'h034;
  localparam logic [11:0] ADDRESS_OVERFLOW_COUNT = 12'h038;
  localparam logic [11:0] ADDRESS_SCANOUT_CRC0 = 12'h040;
  localparam logic [11:0] ADDRESS_SCANOUT_CRC1 = 12'h044;
  localparam logic [11:0] ADDRESS_SCANOUT_CRC2 = 12'h048;
  localparam logic [11:0] ADDRESS_SCANOUT_CRC3 = 12'h04C;

  localparam logic [31:0] BLOCK_ID = 32'h4D534F01;

  // Configuration reset as seen in core. The stretched reset clears the
  // answer toggle and the held answer at once; the access stages see the
  // configuration reset as cfg_running, which changes only at an edge, so
  // that a write is performed whole or not at all. In test mode every reset
  // bypasses its synchronizers, so there the configuration reset clears the
  // whole handshake at once and cfg_running follows the pin.
  logic cfg_rst_core_n;
  logic handshake_rst_n;
  logic request_rst_n;
  logic cfg_seen_running;
  logic cfg_running;

  reset_synchronizer u_cfg_reset_sync (
    .clk      (clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_core_n)
  );

  assign handshake_rst_n = rst_n & cfg_rst_core_n;
  assign request_rst_n = rst_n & (cfg_rst_core_n | !test_mode);

  synchronizer u_cfg_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_rst_core_n),
    .q    (cfg_seen_running)
  );

  assign cfg_running = test_mode ? cfg_rst_core_n : cfg_seen_running;

  // Request handshake. A configuration reset clears request_toggle, which can
  // look like a request. The request takes two stages more than cfg_running,
  // so that such a change reaches access_start no sooner than cfg_running
  // falls, even when the configuration reset reaches this side's synchronizer
  // a clock late. Test mode, which clears the handshake at once, skips them.
  logic request_sync;
  logic [1:0] request_late;
  logic request_seen;
  logic request_copy;
  logic access_start;
  logic [1:0] access_wait;
  logic answer_due;

  synchronizer u_request_sync (
    .clk  (clk),
    .rst_n(request_rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_late <= 2'b00;
      request_copy <= 1'b0;
      access_start <= 1'b0;
      access_wait <= 2'b00;
      answer_due <= 1'b0;
    end else if (!cfg_running) begin
      request_late <= 2'b00;
      request_copy <= 1'b0;
      access_start <= 1'b0;
      access_wait <= 2'b00;
      answer_due <= 1'b0;
    end else begin
      request_late <= {request_late[0], request_sync};
      request_copy <= request_seen;
      access_start <= request_seen ^ request_copy;
      access_wait <= {access_wait[0], access_start};
      answer_due <= access_wait[1];
    end
  end

  assign request_seen = test_mode ? request_sync : request_late[1];

  // An access performed as cfg_running falls is not answered
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) answer_toggle <= 1'b0;
    else if (!cfg_running) answer_toggle <= 1'b0;
    else answer_toggle <= answer_toggle ^ answer_due;
  end

`ifndef SYNTHESIS
  // The read answer is timed in four core clocks from the front end's request
  // registers, which holds only while the address and the read flag stay put
  // from the request toggle until the answer toggles back.
  logic [12:0] request_before;
  logic        flight_before;

  always @(posedge clk) begin
    if (handshake_rst_n && flight_before && (request_toggle ^ answer_toggle)) begin
      assert ({request_write, request_address} == request_before);
    end
    request_before <= {request_write, request_address};
    flight_before <= handshake_rst_n && (request_toggle ^ answer_toggle);
  end
`endif

  // Write decode
  logic write_access;
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_pll_trim;
  logic write_fr_line_period;
  logic write_fr_frame_lines;
  logic write_vactive;
  logic write_lock_delay;
  logic write_min_line_period;
  logic write_line_timeout;

  assign write_access = answer_due & request_write;
  assign write_ctrl = write_access & (request_address == ADDRESS_CTRL);
  assign write_irq_status = write_access & (request_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = write_access & (request_address == ADDRESS_IRQ_ENABLE);
  assign write_pll_trim = write_access & (request_address == ADDRESS_PLL_TRIM);
  assign write_fr_line_period = write_access & (request_address == ADDRESS_FR_LINE_PERIOD);
  assign write_fr_frame_lines = write_access & (request_address == ADDRESS_FR_FRAME_LINES);
  assign write_vactive = write_access & (request_address == ADDRESS_VACTIVE);
  assign write_lock_delay = write_access & (request_address == ADDRESS_LOCK_DELAY);
  assign write_min_line_period = write_access & (request_address == ADDRESS_MIN_LINE_PERIOD);
  assign write_line_timeout = write_access & (request_address == ADDRESS_LINE_TIMEOUT);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freerun_request <= 1'b0;
      segment_enable <= 4'hF;
    end else if (write_ctrl & request_strobe[0]) begin
      freerun_request <= request_write_data[0];
      segment_enable <= request_write_data[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) error_clear <= 1'b0;
    else error_clear <= write_ctrl & request_strobe[1] & request_write_data[9];
  end

  // Commit
  logic commit_pending;
  logic commit_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) commit_pending <= 1'b0;
    else if (write_ctrl & request_strobe[1] & request_write_data[8]) commit_pending <= 1'b1;
    else if (frame_start) commit_pending <= 1'b0;
  end

  assign commit_apply = frame_start & commit_pending;

  // Shadow timing and trim
  logic [15:0] pll_trim_shadow;
  logic [11:0] fr_line_period_shadow;
  logic [11:0] fr_frame_lines_shadow;
  logic [11:0] vactive_shadow;
  logic [4:0]  lock_delay_shadow;
  logic [11:0] min_line_period_shadow;
  logic [15:0] line_timeout_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_trim_shadow <= 16'h8000;
      fr_line_period_shadow <= 12'd500;
      fr_frame_lines_shadow <= 12'd2166;
      vactive_shadow <= 12'd2160;
      lock_delay_shadow <= 5'd8;
      min_line_period_shadow <= 12'd490;
      line_timeout_shadow <= 16'd4000;
    end else begin
      if (write_pll_trim & request_strobe[0]) pll_trim_shadow[7:0] <= request_write_data[7:0];
      if (write_pll_trim & request_strobe[1]) pll_trim_shadow[15:8] <= request_write_data[15:8];
      if (write_fr_line_period & request_strobe[0]) fr_line_period_shadow[7:0] <= request_write_data[7:0];
      if (write_fr_line_period & request_strobe[1]) fr_line_period_shadow[11:8] <= request_write_data[11:8];
      if (write_fr_frame_lines & request_strobe[0]) fr_frame_lines_shadow[7:0] <= request_write_data[7:0];
      if (write_fr_frame_lines & request_strobe[1]) fr_frame_lines_shadow[11:8] <= request_write_data[11:8];
      if (write_vactive & request_strobe[0]) vactive_shadow[7:0] <= request_write_data[7:0];
      if (write_vactive & request_strobe[1]) vactive_shadow[11:8] <= request_write_data[11:8];
      if (write_lock_delay & request_strobe[0]) lock_delay_shadow <= request_write_data[4:0];
      if (write_min_line_period & request_strobe[0]) min_line_period_shadow[7:0] <= request_write_data[7:0];
      if (write_min_line_period & request_strobe[1]) min_line_period_shadow[11:8] <= request_write_data[11:8];
      if (write_line_timeout & request_strobe[0]) line_timeout_shadow[7:0] <= request_write_data[7:0];
      if (write_line_timeout & request_strobe[1]) line_timeout_shadow[15:8] <= request_write_data[15:8];
    end
  end

  // Timing and trim in force
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_trim <= 16'h8000;
      fr_line_period <= 12'd500;
      fr_frame_lines <= 12'd2166;
      vactive <= 12'd2160;
      lock_delay <= 5'd8;
      min_line_period <= 12'd490;
      line_timeout <= 16'd4000;
    end else if (commit_apply) begin
      pll_trim <= pll_trim_shadow;
      fr_line_period <= fr_line_period_shadow;
      fr_frame_lines <= fr_frame_lines_shadow;
      vactive <= vactive_shadow;
      lock_delay <= lock_delay_shadow;
      min_line_period <= min_line_period_shadow;
      line_timeout <= line_timeout_shadow;
    end
  end

  // Interrupt events
  logic [3:0] segment_locked_previous;
  logic [3:0] segment_error_previous;
  logic [6:0] irq_events;
  logic [6:0] irq_clear;
  logic [6:0] irq_status;
  logic [6:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_locked_previous <= 4'd0;
      segment_error_previous <= 4'd0;
    end else begin
      segment_locked_previous <= segment_locked;
      segment_error_previous <= segment_error;
    end
  end

  assign irq_events[0] = frame_start;
  assign irq_events[1] = |line_overflow;
  assign irq_events[2] = line_timeout_event;
  assign irq_events[3] = |(segment_error & ~segment_error_previous);
  assign irq_events[4] = parity_error;
  assign irq_events[5] = |(segment_locked ^ segment_locked_previous);
  assign irq_events[6] = mode_change;

  // Interrupt status and enable
  assign irq_clear = request_write_data[6:0] & {7{write_irq_status & request_strobe[0]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 7'd0;
      irq_enable <= 7'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_irq_enable & request_strobe[0]) irq_enable <= request_write_data[6:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // Frame counter
  logic [31:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_count <= 32'd0;
    else if (frame_start) frame_count <= frame_count + 32'd1;
  end

  // Overflow counters, an overflow in the clearing clock counting as the first
  logic [3:0][7:0] overflow_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (error_clear) overflow_count[s] <= {7'd0, line_overflow[s]};
        else if (line_overflow[s] & (overflow_count[s] != 8'hFF)) overflow_count[s] <= overflow_count[s] + 8'd1;
      end
    end
  end

  // Segment status window
  logic [3:0][31:0] status_words;
  logic [31:0]      window_data;

  assign status_words = segment_status_data;

  // The address is held from the clock in which the request toggles, and the
  // answer is taken nine clocks later (seven in test mode). The status address
  // register, the top's two boundary registers, the segment's two clocks and
  // window_data take six.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_status_address <= 4'd0;
      window_data <= 32'd0;
    end else begin
      segment_status_address <= request_address[5:2];
      window_data <= status_words[request_address[7:6]];
    end
  end

  // Read mux
  logic [31:0] read_word;
  logic        address_valid;

  always_comb begin
    read_word = 32'd0;
    address_valid = 1'b1;
    case (request_address)
      ADDRESS_ID: read_word = BLOCK_ID;
      ADDRESS_CTRL: read_word = {24'd0, segment_enable, 3'd0, freerun_request};
      ADDRESS_STATUS: read_word = {20'd0, segment_error, segment_locked, 1'b0, commit_pending, acquiring, freerun_active};
      ADDRESS_IRQ_STATUS: read_word = {25'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_word = {25'd0, irq_enable};
      ADDRESS_PLL_TRIM: read_word = {16'd0, pll_trim_shadow};
      ADDRESS_LINE_PERIOD: read_word = {10'd0, line_period};
      ADDRESS_FRAME_COUNT: read_word = frame_count;
      ADDRESS_FR_LINE_PERIOD: read_word = {20'd0, fr_line_period_shadow};
      ADDRESS_FR_FRAME_LINES: read_word = {20'd0, fr_frame_lines_shadow};
      ADDRESS_VACTIVE: read_word = {20'd0, vactive_shadow};
      ADDRESS_LOCK_DELAY: read_word = {27'd0, lock_delay_shadow};
      ADDRESS_MIN_LINE_PERIOD: read_word = {20'd0, min_line_period_shadow};
      ADDRESS_LINE_TIMEOUT: read_word = {16'd0, line_timeout_shadow};
      ADDRESS_OVERFLOW_COUNT: read_word = overflow_count;
      ADDRESS_SCANOUT_CRC0: read_word = scanout_crc[31:0];
      ADDRESS_SCANOUT_CRC1: read_word = scanout_crc[63:32];
      ADDRESS_SCANOUT_CRC2: read_word = scanout_crc[95:64];
      ADDRESS_SCANOUT_CRC3: read_word = scanout_crc[127:96];
      default: begin
        if (request_address[11:8] == 4'h1 && request_address[1:0] == 2'b00) read_word = window_data;
        else address_valid = 1'b0;
      end
    endcase
  end

  // Answer, held until the next access. The front end may be taking it when a
  // core reset arrives, so only the configuration reset clears it.
  always_ff @(posedge clk or negedge cfg_rst_core_n) begin
    if (!cfg_rst_core_n) begin
      answer_read_data <= 32'd0;
      answer_error <= 1'b0;
    end else if (answer_due) begin
      answer_read_data <= read_word;
      answer_error <= !address_valid;
    end
  end

endmodule
