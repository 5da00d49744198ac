module mso_segment (
  // Lanes
  input  logic                                  lane0_clk,
  input  logic [39:0]                           lane0_data,
  input  logic                                  lane1_clk,
  input  logic [39:0]                           lane1_data,
  input  logic                                  lane_rst_n,

  // Core
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  // Pixels
  output logic                                  pix_valid,
  output logic [mso_pkg::PAIR_BITS-1:0]         pix_pair,
  output logic                                  pix_line_start,
  output logic                                  pix_frame_start,
  output logic                                  pix_line_end,

  // Control and status
  input  logic                                  ctl_enable,
  input  logic                                  ctl_error_clear,
  input  logic [mso_pkg::STATUS_ADDR_BITS-1:0]  ctl_status_addr,
  output logic                                  sts_locked,
  output logic                                  sts_error,
  output logic [31:0]                           sts_status_data,

  // Test
  input  logic                                  scan_clk,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [3:0]                            scan_in,
  output logic [3:0]                            scan_out
);

  import mso_pkg::*;

  logic                  lane0_clock;
  logic                  lane1_clock;
  logic                  core_clock;
  logic                  lane0_reset_n;
  logic                  lane1_reset_n;
  logic                  core_reset_n;
  logic [39:0]           lane0_decoded;
  logic [39:0]           lane1_decoded;
  logic [2:0]            lane0_code_errors;
  logic [2:0]            lane1_code_errors;
  logic [2:0]            lane0_disparity_errors;
  logic [2:0]            lane1_disparity_errors;
  logic [39:0]           lane0_descrambled;
  logic [39:0]           lane1_descrambled;
  logic                  lane1_in_step;
  logic [39:0]           lane0_aligned;
  logic [39:0]           lane1_aligned;
  logic                  lane1_aligned_in_step;
  logic                  aligned;
  logic [4:0]            skew;
  logic [2:0]            byte_count;
  logic [31:0]           lane0_bytes;
  logic [31:0]           lane1_bytes;
  logic                  line_start;
  logic [LINE_BITS-1:0]  line_number;
  logic                  frame_parity;
  logic                  line_end;
  logic [LINE_BITS-1:0]  end_number;
  logic                  end_parity;
  logic                  msa_valid;
  logic                  msa_update;
  logic [23:0]           mvid;
  logic [23:0]           nvid;
  logic [15:0]           htotal;
  logic [15:0]           vtotal;
  logic [15:0]           hactive;
  logic [15:0]           vactive;
  logic                  framing_locked;
  logic                  accept;
  logic                  fifo_full;
  logic                  entry_valid;
  logic [PAIR_BITS+1:0]  entry;
  logic                  overflow;
  logic                  overflow_event;
  logic [23:0]           core_mvid;
  logic [23:0]           core_nvid;
  logic [16:0]           core_rate;
  logic [31:0]           core_msa_total;
  logic [31:0]           core_msa_active;

  // Clock roots
  clock_mux u_lane0_clock_mux (
    .func_clk (lane0_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (lane0_clock)
  );

  clock_mux u_lane1_clock_mux (
    .func_clk (lane1_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (lane1_clock)
  );

  clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  // Domain resets
  reset_synchronizer u_lane0_reset (
    .clk      (lane0_clock),
    .rst_n_in (lane_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane0_reset_n)
  );

  reset_synchronizer u_lane1_reset (
    .clk      (lane1_clock),
    .rst_n_in (lane_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane1_reset_n)
  );

  reset_synchronizer u_core_reset (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // Lane decoding
  lane_decoder u_lane0_decoder (
    .clk                  (lane0_clock),
    .rst_n                (lane0_reset_n),
    .lane_data            (lane0_data),
    .symbols              (lane0_decoded),
    .code_error_count     (lane0_code_errors),
    .disparity_error_count(lane0_disparity_errors)
  );

  lane_decoder u_lane1_decoder (
    .clk                  (lane1_clock),
    .rst_n                (lane1_reset_n),
    .lane_data            (lane1_data),
    .symbols              (lane1_decoded),
    .code_error_count     (lane1_code_errors),
    .disparity_error_count(lane1_disparity_errors)
  );

  lane_descrambler u_lane0_descrambler (
    .clk        (lane0_clock),
    .rst_n      (lane0_reset_n),
    .symbols_in (lane0_decoded),
    .symbols_out(lane0_descrambled),
    .in_step    ()
  );

  lane_descrambler u_lane1_descrambler (
    .clk        (lane1_clock),
    .rst_n      (lane1_reset_n),
    .symbols_in (lane1_decoded),
    .symbols_out(lane1_descrambled),
    .in_step    (lane1_in_step)
  );

  // Deskew, framing and unpacking in lane 0's clock
  lane_deskew u_deskew (
    .lane0_clk       (lane0_clock),
    .lane0_rst_n     (lane0_reset_n),
    .lane1_clk       (lane1_clock),
    .lane1_rst_n     (lane1_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .lane0_symbols_in(lane0_descrambled),
    .lane1_symbols_in(lane1_descrambled),
    .lane1_in_step_in(lane1_in_step),
    .lane0_symbols   (lane0_aligned),
    .lane1_symbols   (lane1_aligned),
    .lane1_in_step   (lane1_aligned_in_step),
    .aligned         (aligned),
    .skew            (skew)
  );

  stream_parser u_parser (
    .clk           (lane0_clock),
    .rst_n         (lane0_reset_n),
    .scan_en       (scan_en),
    .aligned       (aligned),
    .lane0_symbols (lane0_aligned),
    .lane1_symbols (lane1_aligned),
    .lane1_in_step (lane1_aligned_in_step),
    .byte_count    (byte_count),
    .lane0_bytes   (lane0_bytes),
    .lane1_bytes   (lane1_bytes),
    .line_start    (line_start),
    .line_number   (line_number),
    .frame_parity  (frame_parity),
    .line_end      (line_end),
    .end_number    (end_number),
    .end_parity    (end_parity),
    .msa_valid     (msa_valid),
    .msa_update    (msa_update),
    .mvid          (mvid),
    .nvid          (nvid),
    .htotal        (htotal),
    .vtotal        (vtotal),
    .hactive       (hactive),
    .vactive       (vactive),
    .framing_locked(framing_locked)
  );

  pixel_unpacker u_unpacker (
    .clk         (lane0_clock),
    .rst_n       (lane0_reset_n),
    .byte_count  (byte_count),
    .lane0_bytes (lane0_bytes),
    .lane1_bytes (lane1_bytes),
    .line_start  (line_start),
    .line_number (line_number),
    .frame_parity(frame_parity),
    .line_end    (line_end),
    .end_number  (end_number),
    .end_parity  (end_parity),
    .accept      (accept),
    .fifo_full   (fifo_full),
    .entry_valid (entry_valid),
    .entry       (entry),
    .overflow    (overflow)
  );

  // Into the core clock
  rate_recovery u_rate_recovery (
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_clk       (lane0_clock),
    .lane_rst_n     (lane0_reset_n),
    .msa_update     (msa_update),
    .mvid           (mvid),
    .nvid           (nvid),
    .htotal         (htotal),
    .vtotal         (vtotal),
    .hactive        (hactive),
    .vactive        (vactive),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .core_mvid      (core_mvid),
    .core_nvid      (core_nvid),
    .core_rate      (core_rate),
    .core_msa_total (core_msa_total),
    .core_msa_active(core_msa_active)
  );

  pixel_elastic_buffer u_elastic_buffer (
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_clk       (lane0_clock),
    .lane_rst_n     (lane0_reset_n),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .overflow       (overflow),
    .fifo_full      (fifo_full),
    .accept         (accept),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .ctl_enable     (ctl_enable),
    .pix_valid      (pix_valid),
    .pix_pair       (pix_pair),
    .pix_line_start (pix_line_start),
    .pix_frame_start(pix_frame_start),
    .pix_line_end   (pix_line_end),
    .overflow_event (overflow_event)
  );

  segment_status u_status (
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .lane0_clk             (lane0_clock),
    .lane0_rst_n           (lane0_reset_n),
    .lane0_code_errors     (lane0_code_errors),
    .lane0_disparity_errors(lane0_disparity_errors),
    .aligned               (aligned),
    .skew                  (skew),
    .msa_valid             (msa_valid),
    .framing_locked        (framing_locked),
    .lane1_clk             (lane1_clock),
    .lane1_rst_n           (lane1_reset_n),
    .lane1_code_errors     (lane1_code_errors),
    .lane1_disparity_errors(lane1_disparity_errors),
    .core_clk              (core_clock),
    .core_rst_n            (core_reset_n),
    .mvid                  (core_mvid),
    .nvid                  (core_nvid),
    .rate                  (core_rate),
    .msa_total             (core_msa_total),
    .msa_active            (core_msa_active),
    .pix_valid             (pix_valid),
    .pix_pair              (pix_pair),
    .pix_line_start        (pix_line_start),
    .pix_frame_start       (pix_frame_start),
    .overflow_event        (overflow_event),
    .ctl_error_clear       (ctl_error_clear),
    .ctl_status_addr       (ctl_status_addr),
    .sts_locked            (sts_locked),
    .sts_error             (sts_error),
    .sts_status_data       (sts_status_data)
  );

  // The scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

endmodule
