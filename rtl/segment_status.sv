// Status words of the segment, read by address in the core clock. Each lane
// counts its code and disparity errors since the last snapshot and hands the
// counts to core under a four-phase handshake that runs continuously, lane 0's
// with the measured skew. The core side adds them to saturating counters,
// keeps the per-frame CRC-16 of each colour and the line and frame counts.
// Each end of a handshake clears at once only on its own side's reset, and a
// lane side sees the core reset at its own edges.
module segment_status (
  input  logic                                 scan_en,
  input  logic                                 test_mode,

  // Lane 0 side
  input  logic                                 lane0_clk,
  input  logic                                 lane0_rst_n,
  input  logic [2:0]                           lane0_code_errors,
  input  logic [2:0]                           lane0_disparity_errors,
  input  logic                                 aligned,
  input  logic [4:0]                           skew,
  input  logic                                 msa_valid,
  input  logic                                 framing_locked,

  // Lane 1 side
  input  logic                                 lane1_clk,
  input  logic                                 lane1_rst_n,
  input  logic [2:0]                           lane1_code_errors,
  input  logic [2:0]                           lane1_disparity_errors,

  // Core side
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic [23:0]                          mvid,
  input  logic [23:0]                          nvid,
  input  logic [16:0]                          rate,
  input  logic [31:0]                          msa_total,
  input  logic [31:0]                          msa_active,
  input  logic                                 pix_valid,
  input  logic [mso_pkg::PAIR_BITS-1:0]        pix_pair,
  input  logic                                 pix_line_start,
  input  logic                                 pix_frame_start,
  input  logic                                 overflow_event,
  input  logic                                 ctl_error_clear,
  input  logic [mso_pkg::STATUS_ADDR_BITS-1:0] ctl_status_addr,
  output logic                                 sts_locked,
  output logic                                 sts_error,
  output logic [31:0]                          sts_status_data
);

  import mso_pkg::*;

  localparam int LANES = 2;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h8005;

  function automatic logic [7:0] add_saturating(input logic [7:0] count, input logic [2:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + 9'(increment);
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // Counter after a clear and an increment, saturating
  function automatic logic [15:0] count_update(input logic [15:0] count, input logic [7:0] increment,
                                               input logic clear);
    logic [16:0] sum;
    sum = {1'b0, clear ? 16'h0000 : count} + 17'(increment);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // Two 10-bit components, bit 9 of the first one first
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [9:0] first, input logic [9:0] second);
    logic [19:0] bits;
    bits = {first, second};
    for (int i = 19; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? CRC_POLYNOMIAL : 16'h0000);
    end
    return crc;
  endfunction

  logic                          lane_clk [LANES];
  logic                          lane_rst_n [LANES];
  logic [2:0]                    code_errors [LANES];
  logic [2:0]                    disparity_errors [LANES];
  logic                          lane_handshake_rst_n [LANES];
  logic                          hold_rst_n [LANES];
  logic                          hold_clk [LANES];
  logic                          capture [LANES];
  logic [7:0]                    code_hold [LANES];
  logic [7:0]                    disparity_hold [LANES];
  logic [15:0]                   code_count [LANES];
  logic [15:0]                   disparity_count [LANES];
  logic                          core_handshake_rst_n;
  logic                          core_clear_n;
  logic                          error_clear;
  logic [STATUS_ADDR_BITS-1:0]   status_address;
  logic                          lane_locked;
  logic                          aligned_synced;
  logic                          msa_valid_synced;
  logic                          skew_aligned;
  logic [4:0]                    skew_hold;
  logic [4:0]                    core_skew;
  logic                          lane_errors;
  logic                          error;
  logic                          elastic_overflow;
  logic                          pair_delivered;
  logic                          frame_header;
  logic                          crc_running;
  logic [15:0]                   crc_red;
  logic [15:0]                   crc_green;
  logic [15:0]                   crc_blue;
  logic [15:0]                   frame_crc_red;
  logic [15:0]                   frame_crc_green;
  logic [15:0]                   frame_crc_blue;
  logic                          frame_crc_clk;
  logic [15:0]                   header_count;
  logic [15:0]                   frame_count;
  logic [31:0]                   status_word;

  assign lane_clk[0] = lane0_clk;
  assign lane_clk[1] = lane1_clk;
  assign lane_rst_n[0] = lane0_rst_n;
  assign lane_rst_n[1] = lane1_rst_n;
  assign code_errors[0] = lane0_code_errors;
  assign code_errors[1] = lane1_code_errors;
  assign disparity_errors[0] = lane0_disparity_errors;
  assign disparity_errors[1] = lane1_disparity_errors;

  // Control inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_clear <= 1'b0;
      status_address <= '0;
    end else begin
      error_clear <= ctl_error_clear;
      status_address <= ctl_status_addr;
    end
  end

  // Core end of the lane handshakes. In test mode every reset bypasses its
  // synchronizers, and any of the three domains clears it at once.
  reset_synchronizer u_core_handshake_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n & lane0_rst_n & lane1_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_handshake_rst_n)
  );

  assign core_clear_n = core_rst_n & (core_handshake_rst_n | !test_mode);

  // Lane resets as seen in core. The core end takes no capture while a lane
  // side is in reset, so it never trusts a lane end that has had no clock
  // since its reset began.
  logic lanes_seen_running;
  logic lanes_running;

  synchronizer u_lanes_running_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (core_handshake_rst_n),
    .q    (lanes_seen_running)
  );

  assign lanes_running = test_mode ? core_handshake_rst_n : lanes_seen_running;

  // Error counts of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clear_n;
    logic        core_seen_running;
    logic        core_running;
    logic        snapshot_ready;
    logic        snapshot;
    logic [7:0]  code_pending;
    logic [7:0]  code_pending_next;
    logic [7:0]  disparity_pending;
    logic [7:0]  disparity_pending_next;
    logic        raised;
    logic        withdrawn;
    logic        request;
    logic        request_synced;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic [7:0]  code_snapshot;
    logic [7:0]  disparity_snapshot;
    logic [15:0] code_total;
    logic [15:0] disparity_total;

    reset_synchronizer u_lane_handshake_reset (
      .clk      (lane_clk[lane]),
      .rst_n_in (lane_rst_n[lane] & core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(lane_handshake_rst_n[lane])
    );

    // Clears at once. Apart from test mode, the lane end clears at once only
    // on the lane reset, and the published request on either. The snapshots
    // keep their values over a lane reset, since the core side may still
    // take them after it.
    assign lane_clear_n = lane_rst_n[lane] & (lane_handshake_rst_n[lane] | !test_mode);
    assign hold_rst_n[lane] = lane_rst_n[lane] | !test_mode;

    // Core reset as seen in this lane's clock
    synchronizer u_core_running_sync (
      .clk  (lane_clk[lane]),
      .rst_n(lane_rst_n[lane]),
      .d    (lane_handshake_rst_n[lane]),
      .q    (core_seen_running)
    );

    assign core_running = test_mode ? lane_handshake_rst_n[lane] : core_seen_running;

    assign code_pending_next = add_saturating(code_pending, code_errors[lane]);
    assign disparity_pending_next = add_saturating(disparity_pending, disparity_errors[lane]);

    // A new snapshot as soon as the last one has been acknowledged. The
    // snapshot is a register, so a reset can only end it and never starts
    // one, and it never meets a capture in core, which ends before the
    // acknowledge falls. While the core is in reset the counts restart.
    assign snapshot_ready = !raised && !acknowledge_synced && !snapshot && core_running;

    always_ff @(posedge lane_clk[lane] or negedge lane_clear_n) begin
      if (!lane_clear_n) begin
        code_pending <= '0;
        disparity_pending <= '0;
        snapshot <= 1'b0;
        raised <= 1'b0;
      end else if (!core_running) begin
        code_pending <= '0;
        disparity_pending <= '0;
        snapshot <= 1'b0;
        raised <= 1'b0;
      end else begin
        code_pending <= snapshot ? '0 : code_pending_next;
        disparity_pending <= snapshot ? '0 : disparity_pending_next;
        snapshot <= snapshot_ready;
        if (snapshot) raised <= 1'b1;
        else if (acknowledge_synced) raised <= 1'b0;
      end
    end

    // The published request follows a clock later, and either reset clears
    // it at once. It rises again only after the lane side has seen that
    // reset, so the core never takes a request from before its own reset,
    // however short the reset and however late core_running falls.
    always_ff @(posedge lane_clk[lane] or negedge lane_handshake_rst_n[lane]) begin
      if (!lane_handshake_rst_n[lane]) begin
        withdrawn <= 1'b0;
        request <= 1'b0;
      end else begin
        withdrawn <= withdrawn || !core_running;
        request <= raised && core_running && (withdrawn || test_mode);
      end
    end

    clock_gate u_hold_gate (
      .clk      (lane_clk[lane]),
      .enable   (snapshot),
      .scan_en  (scan_en),
      .gated_clk(hold_clk[lane])
    );

    always_ff @(posedge hold_clk[lane] or negedge hold_rst_n[lane]) begin
      if (!hold_rst_n[lane]) begin
        code_snapshot <= '0;
        disparity_snapshot <= '0;
      end else begin
        code_snapshot <= code_pending_next;
        disparity_snapshot <= disparity_pending_next;
      end
    end

    assign code_hold[lane] = code_snapshot;
    assign disparity_hold[lane] = disparity_snapshot;

    synchronizer u_request_sync (
      .clk  (core_clk),
      .rst_n(core_clear_n),
      .d    (request),
      .q    (request_synced)
    );

    always_ff @(posedge core_clk or negedge core_clear_n) begin
      if (!core_clear_n) acknowledge <= 1'b0;
      else acknowledge <= request_synced && lanes_running;
    end

    synchronizer u_acknowledge_sync (
      .clk  (lane_clk[lane]),
      .rst_n(lane_clear_n),
      .d    (acknowledge),
      .q    (acknowledge_synced)
    );

    assign capture[lane] = request_synced && !acknowledge && lanes_running;

    // Saturating counters, where errors that arrive with a clear still count
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        code_total <= '0;
        disparity_total <= '0;
      end else if (capture[lane] || error_clear) begin
        code_total <= count_update(code_total, capture[lane] ? code_snapshot : '0, error_clear);
        disparity_total <= count_update(disparity_total, capture[lane] ? disparity_snapshot : '0, error_clear);
      end
    end

    assign code_count[lane] = code_total;
    assign disparity_count[lane] = disparity_total;
  end

  // Skew rides on lane 0's snapshot. Only an aligned one replaces the core
  // copy, so the last measurement stays through a lane reset.
  always_ff @(posedge hold_clk[0] or negedge hold_rst_n[0]) begin
    if (!hold_rst_n[0]) begin
      skew_aligned <= 1'b0;
      skew_hold <= '0;
    end else begin
      skew_aligned <= aligned;
      skew_hold <= skew;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_skew <= '0;
    else if (capture[0] && skew_aligned) core_skew <= skew_hold;
  end

  // Lock and alignment levels
  always_ff @(posedge lane0_clk or negedge lane0_rst_n) begin
    if (!lane0_rst_n) lane_locked <= 1'b0;
    else lane_locked <= aligned && framing_locked && msa_valid;
  end

  synchronizer #(
    .WIDTH(3)
  ) u_level_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({msa_valid, aligned, lane_locked}),
    .q    ({msa_valid_synced, aligned_synced, sts_locked})
  );

  // Sticky flags, where a new error wins over a clear in the same clock
  assign lane_errors = (capture[0] && (code_hold[0] != '0 || disparity_hold[0] != '0))
                    || (capture[1] && (code_hold[1] != '0 || disparity_hold[1] != '0));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error <= 1'b0;
      elastic_overflow <= 1'b0;
    end else begin
      error <= lane_errors || overflow_event || (error && !error_clear);
      elastic_overflow <= overflow_event || (elastic_overflow && !error_clear);
    end
  end

  assign sts_error = error;

  // Colour CRCs over the pairs delivered since the frame's first header
  assign pair_delivered = pix_valid && !pix_line_start;
  assign frame_header = pix_valid && pix_frame_start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_running <= 1'b0;
      crc_red <= '0;
      crc_green <= '0;
      crc_blue <= '0;
    end else if (frame_header) begin
      crc_running <= 1'b1;
      crc_red <= '0;
      crc_green <= '0;
      crc_blue <= '0;
    end else if (pair_delivered) begin
      crc_red <= crc_step(crc_red, pix_pair[29:20], pix_pair[59:50]);
      crc_green <= crc_step(crc_green, pix_pair[19:10], pix_pair[49:40]);
      crc_blue <= crc_step(crc_blue, pix_pair[9:0], pix_pair[39:30]);
    end
  end

  clock_gate u_frame_crc_gate (
    .clk      (core_clk),
    .enable   (frame_header && crc_running),
    .scan_en  (scan_en),
    .gated_clk(frame_crc_clk)
  );

  always_ff @(posedge frame_crc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_crc_red <= '0;
      frame_crc_green <= '0;
      frame_crc_blue <= '0;
    end else begin
      frame_crc_red <= crc_red;
      frame_crc_green <= crc_green;
      frame_crc_blue <= crc_blue;
    end
  end

  // Header and frame counts
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header_count <= '0;
      frame_count <= '0;
    end else if (pix_valid && pix_line_start) begin
      header_count <= header_count + 1'b1;
      if (pix_frame_start) frame_count <= frame_count + 1'b1;
    end
  end

  // Status words
  always_comb begin
    case (status_address)
      4'd0: status_word = {19'd0, core_skew, 3'd0, elastic_overflow, error, msa_valid_synced, aligned_synced, sts_locked};
      4'd1: status_word = {8'd0, mvid};
      4'd2: status_word = {8'd0, nvid};
      4'd3: status_word = {15'd0, rate};
      4'd4: status_word = {16'd0, frame_crc_red};
      4'd5: status_word = {16'd0, frame_crc_green};
      4'd6: status_word = {16'd0, frame_crc_blue};
      4'd7: status_word = {disparity_count[0], code_count[0]};
      4'd8: status_word = {disparity_count[1], code_count[1]};
      4'd9: status_word = msa_total;
      4'd10: status_word = msa_active;
      4'd11: status_word = {frame_count, header_count};
      default: status_word = '0;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) sts_status_data <= '0;
    else sts_status_data <= status_word;
  end

endmodule
