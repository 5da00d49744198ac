// One line of one segment: the kit's 512x64 single-port SRAM with its read
// capture register. The BIST port is tied off, A_DLY is tied high as the
// macro's datasheet asks, and every bit is written (mask all ones).
module line_ram (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 write,
  input  logic                                 read,
  input  logic [mso_pkg::RAM_ADDR_BITS-1:0]    address,
  input  logic [mso_pkg::RAM_DATA_BITS-1:0]    write_data,
  output logic [mso_pkg::RAM_DATA_BITS-1:0]    read_data
);

  logic [mso_pkg::RAM_DATA_BITS-1:0] ram_dout;
  logic                              read_pending;
  logic                              capture_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (write | read),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (ram_dout),
    .A_BM       ({mso_pkg::RAM_DATA_BITS{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // Read capture, clocked only in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_pending <= 1'b0;
    else read_pending <= read;
  end

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_pending),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) read_data <= '0;
    else read_data <= ram_dout;
  end

endmodule
