// Latch-based clock gate of the kit; scan_en forces the clock on
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_icg (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(gated_clk)
  );

endmodule
