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
endmodule
