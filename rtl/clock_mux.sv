// Test clock mux at a clock root: scan_clk replaces the functional clock
// while test_mode is high
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0(func_clk),
    .A1(test_clk),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
