// Signals that the test program of the mso_top testbench drives and watches
`timescale 1ns/1ps
interface mso_tb_if;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;

  // AXI4-Lite
  logic awvalid;
  logic awready;
  logic [11:0] awaddr;
  logic wvalid;
  logic wready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bvalid;
  logic bready;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [11:0] araddr;
  logic rvalid;
  logic rready;
  logic [31:0] rdata;
  logic [1:0] rresp;

  // Accesses the slave owes an answer to
  bit awaiting_write;
  bit awaiting_read;

  // Status
  logic [15:0] sts_pll_trim;
  logic [3:0] sts_locked;
  logic sts_freerun;
  logic sts_irq;

endinterface
