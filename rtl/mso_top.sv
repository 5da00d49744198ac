module mso_top (
  // Clocks and resets
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  // Receive lanes, link A then link B
  input  logic rxa_l0_clk,
  input  logic [39:0] rxa_l0_data,
  input  logic rxa_l1_clk,
  input  logic [39:0] rxa_l1_data,
  input  logic rxa_l2_clk,
  input  logic [39:0] rxa_l2_data,
  input  logic rxa_l3_clk,
  input  logic [39:0] rxa_l3_data,
  input  logic rxb_l0_clk,
  input  logic [39:0] rxb_l0_data,
  input  logic rxb_l1_clk,
  input  logic [39:0] rxb_l1_data,
  input  logic rxb_l2_clk,
  input  logic [39:0] rxb_l2_data,
  input  logic rxb_l3_clk,
  input  logic [39:0] rxb_l3_data,
  input  logic rxa_rst_n,
  input  logic rxb_rst_n,

  // Scanout ports
  output logic [59:0] so0_data,
  output logic so0_de,
  output logic so0_ls,
  output logic so0_fs,
  output logic [59:0] so1_data,
  output logic so1_de,
  output logic so1_ls,
  output logic so1_fs,
  output logic [59:0] so2_data,
  output logic so2_de,
  output logic so2_ls,
  output logic so2_fs,
  output logic [59:0] so3_data,
  output logic so3_de,
  output logic so3_ls,
  output logic so3_fs,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Status
  output logic [15:0] sts_pll_trim,
  output logic [3:0]  sts_locked,
  output logic sts_freerun,
  output logic sts_irq,

  // Test
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);
endmodule
