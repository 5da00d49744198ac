// AXI4-Lite front end in the configuration clock domain. It takes one access
// at a time, a complete write ahead of a waiting read, holds its address, data
// and strobes in the request registers and hands it to the core register file
// by changing request_toggle. The answer returns as a change of answer_toggle.
// A core reset clears the handshake on this side too and ends an access that
// is waiting for its answer with SLVERR. The core reset reaches the readies,
// the pending flag and the responses only through their inputs, so that they
// change at clock edges, as the master sees them.
module axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Access to the register file
  output logic         request_toggle,
  output logic         request_write,
  output logic [11:0]  request_address,
  output logic [31:0]  request_write_data,
  output logic [3:0]   request_strobe,
  input  logic         answer_toggle,
  input  logic [31:0]  answer_read_data,
  input  logic         answer_error
);

  // Core reset as seen here
  logic core_rst_cfg_n;
  logic handshake_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_cfg_n)
  );

  assign handshake_rst_n = rst_n & core_rst_cfg_n;

  // Answer from core
  logic answer_sync;
  logic answer_copy;
  logic answer_event;

  synchronizer u_answer_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (answer_toggle),
    .q    (answer_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) answer_copy <= 1'b0;
    else answer_copy <= answer_sync;
  end

  assign answer_event = answer_sync ^ answer_copy;

  // Acceptance
  logic write_accept;
  logic read_accept;
  logic pending;
  logic idle;
  logic write_waiting;

  assign idle = !(write_accept | read_accept | pending | axi_bvalid | axi_rvalid);
  assign write_waiting = axi_awvalid & axi_wvalid;

  // A ready is raised only while the core side is out of reset. One raised
  // before a core reset is still taken at the next edge, because the master
  // sees it through the output path, and that access ends with SLVERR.
  logic write_raise;
  logic read_raise;

  assign write_raise = idle & write_waiting & core_rst_cfg_n;
  assign read_raise = idle & axi_arvalid & !write_waiting & core_rst_cfg_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
    end else begin
      write_accept <= write_raise;
      read_accept <= read_raise;
    end
  end

  assign axi_awready = write_accept;
  assign axi_wready = write_accept;
  assign axi_arready = read_accept;

  // Request, held until the next access. The register file may perform a
  // write from it in the core clock in which the configuration reset
  // arrives, so it is cleared only at the second edge after this side sees
  // that reset, once the register file has dropped the access.
  logic running;

  always_ff @(posedge clk) running <= rst_n;

  always_ff @(posedge clk) begin
    if (!running) begin
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_write_data <= 32'd0;
      request_strobe <= 4'd0;
    end else if (write_accept) begin
      request_write <= 1'b1;
      request_address <= axi_awaddr;
      request_write_data <= axi_wdata;
      request_strobe <= axi_wstrb;
    end else if (read_accept) begin
      request_write <= 1'b0;
      request_address <= axi_araddr;
    end
  end

  // Request live from the raise of its ready, cleared by a core reset of any
  // length. An access whose request is cleared before its transfer is not
  // handed over.
  logic request_live;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) request_live <= 1'b0;
    else if (write_raise | read_raise) request_live <= 1'b1;
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) request_toggle <= 1'b0;
    else request_toggle <= request_toggle ^ ((write_accept | read_accept) & request_live);
  end

  // Waiting for the answer
  logic request_in_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pending <= 1'b0;
    else if (write_accept | read_accept) pending <= 1'b1;
    else if (axi_bvalid | axi_rvalid) pending <= 1'b0;
  end

  // The response registers take the live flag through this register alone,
  // so that they all see a core reset at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request_in_core <= 1'b0;
    else request_in_core <= request_live;
  end

  // Response. A core reset clears the answer synchronizer at any moment, so
  // only the valid register decides on it and pending follows that register a
  // clock later. Two registers deciding together could disagree and lose the
  // access.
  logic respond;
  logic respond_error;

  assign respond = pending & (answer_event | !request_in_core);
  assign respond_error = answer_error | !request_in_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end else if (axi_bvalid) begin
      axi_bvalid <= !axi_bready;
    end else if (respond & request_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= {respond_error, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
      axi_rdata <= 32'd0;
    end else if (axi_rvalid) begin
      axi_rvalid <= !axi_rready;
    end else if (respond & !request_write) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= {respond_error, 1'b0};
      axi_rdata <= request_in_core ? answer_read_data : 32'd0;
    end
  end

endmodule
