// Pair rate from the main stream attributes, RATE = floor(2*Mvid*2^16 / Nvid),
// by a restoring divider that takes one quotient bit a lane clock. Step 0
// subtracts without a shift and flags Mvid >= Nvid, which saturates the rate.
// The attributes and the rate then cross into core together under a
// four-phase request and acknowledge. Each side clears its end of the
// handshake only on its own reset. A core reset also withdraws a request at
// once and cancels the transfer, and the lane side sees it at its own edges.
module rate_recovery (
  input  logic        scan_en,
  input  logic        test_mode,

  // Lane 0 side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        msa_update,
  input  logic [23:0] mvid,
  input  logic [23:0] nvid,
  input  logic [15:0] htotal,
  input  logic [15:0] vtotal,
  input  logic [15:0] hactive,
  input  logic [15:0] vactive,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [23:0] core_mvid,
  output logic [23:0] core_nvid,
  output logic [16:0] core_rate,
  output logic [31:0] core_msa_total,
  output logic [31:0] core_msa_active
);

  localparam int RATE_BITS = 17;

  logic        lane_handshake_rst_n;
  logic        core_handshake_rst_n;
  logic        lane_clear_n;
  logic        core_clear_n;
  logic        hold_rst_n;
  logic        core_seen_running;
  logic        core_running;
  logic        pending;
  logic        busy;
  logic        load_ready;
  logic        load;
  logic [4:0]  step;
  logic        last_step;
  logic        too_large;
  logic        divisor_zero;
  logic        bank_clk;
  logic        divider_clk;
  logic [23:0] mvid_hold;
  logic [23:0] nvid_hold;
  logic [31:0] total_hold;
  logic [31:0] active_hold;
  logic [23:0] remainder;
  logic [24:0] operand;
  logic [25:0] difference;
  logic        fits;
  logic [16:0] quotient;
  logic        raised;
  logic        withdrawn;
  logic        request;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        acknowledge;
  logic        capture;
  logic        capture_clk;

  // Handshake resets
  reset_synchronizer u_lane_handshake_reset (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n & core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_handshake_rst_n)
  );

  reset_synchronizer u_core_handshake_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n & lane_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_handshake_rst_n)
  );

  // Clears at once. Apart from test mode, each end of the handshake clears at
  // once only on its own side's reset, and the published request on either.
  // The bank and the divider keep their values over a lane reset, since the
  // core side may still take them after it.
  assign lane_clear_n = lane_rst_n & (lane_handshake_rst_n | !test_mode);
  assign core_clear_n = core_rst_n & (core_handshake_rst_n | !test_mode);
  assign hold_rst_n = lane_rst_n | !test_mode;

  // Core reset as seen in lane 0's clock
  synchronizer u_core_running_sync (
    .clk  (lane_clk),
    .rst_n(lane_rst_n),
    .d    (lane_handshake_rst_n),
    .q    (core_seen_running)
  );

  assign core_running = test_mode ? lane_handshake_rst_n : core_seen_running;

  // Attribute bank, loaded when idle with an update waiting. The load is a
  // register, so a reset can only end it and never starts one. A load never
  // meets a capture in core, which ends before the acknowledge falls.
  assign load_ready = pending && !busy && !load && !raised && !acknowledge_synced && core_running;

  clock_gate u_bank_gate (
    .clk      (lane_clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      mvid_hold <= '0;
      nvid_hold <= '0;
      total_hold <= '0;
      active_hold <= '0;
    end else begin
      mvid_hold <= mvid;
      nvid_hold <= nvid;
      total_hold <= {vtotal, htotal};
      active_hold <= {vactive, hactive};
    end
  end

  // Divider control
  assign last_step = (step == 5'(RATE_BITS));

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      pending <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      load <= 1'b0;
    end else begin
      load <= load_ready;
      if (msa_update) pending <= 1'b1;
      else if (load) pending <= 1'b0;
      if (load) busy <= 1'b1;
      else if (last_step) busy <= 1'b0;
      if (load) step <= '0;
      else if (busy) step <= step + 1'b1;
    end
  end

  // Divider datapath
  clock_gate u_divider_gate (
    .clk      (lane_clk),
    .enable   (load || busy),
    .scan_en  (scan_en),
    .gated_clk(divider_clk)
  );

  assign operand = (step == '0) ? {1'b0, remainder} : {remainder, 1'b0};
  assign difference = {1'b0, operand} - {2'b00, nvid_hold};
  assign fits = !difference[25];

  always_ff @(posedge divider_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      remainder <= '0;
      quotient <= '0;
      too_large <= 1'b0;
      divisor_zero <= 1'b0;
    end else if (load) begin
      remainder <= mvid;
    end else if (step == '0) begin
      too_large <= fits;
      divisor_zero <= (nvid_hold == '0);
    end else begin
      remainder <= fits ? difference[23:0] : operand[23:0];
      if (!last_step) quotient <= {quotient[15:0], fits};
      else if (divisor_zero) quotient <= '0;
      else if (too_large) quotient <= '1;
      else quotient <= {quotient[15:0], fits};
    end
  end

  // Four-phase request and acknowledge. The lane side withdraws a raised
  // request while it sees the core in reset. The published request follows it
  // a clock later, and either reset clears it at once. It rises again only
  // after the lane side has seen that reset, so the core never takes a
  // request from before its own reset, however short the reset and however
  // late core_running falls. Test mode, which clears the handshake at once,
  // needs no such wait.
  always_ff @(posedge lane_clk or negedge lane_clear_n) begin
    if (!lane_clear_n) raised <= 1'b0;
    else if (!core_running) raised <= 1'b0;
    else if (busy && last_step) raised <= 1'b1;
    else if (acknowledge_synced) raised <= 1'b0;
  end

  always_ff @(posedge lane_clk or negedge lane_handshake_rst_n) begin
    if (!lane_handshake_rst_n) begin
      withdrawn <= 1'b0;
      request <= 1'b0;
    end else begin
      withdrawn <= withdrawn || !core_running;
      request <= raised && core_running && (withdrawn || test_mode);
    end
  end

  synchronizer u_request_sync (
    .clk  (core_clk),
    .rst_n(core_clear_n),
    .d    (request),
    .q    (request_synced)
  );

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) acknowledge <= 1'b0;
    else acknowledge <= request_synced;
  end

  synchronizer u_acknowledge_sync (
    .clk  (lane_clk),
    .rst_n(lane_clear_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // Core copy, kept through a lane reset
  clock_gate u_capture_gate (
    .clk      (core_clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_mvid <= '0;
      core_nvid <= '0;
      core_rate <= '0;
      core_msa_total <= '0;
      core_msa_active <= '0;
    end else begin
      core_mvid <= mvid_hold;
      core_nvid <= nvid_hold;
      core_rate <= quotient;
      core_msa_total <= total_hold;
      core_msa_active <= active_hold;
    end
  end

endmodule
