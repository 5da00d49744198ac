// AXI4-Lite front end in the configuration clock domain. It takes one access
// at a time, a complete write ahead of a waiting read, holds its address, data
// and strobes in the request registers and hands it to the core register file
// by changing request_toggle. The answer returns as a change of answer_toggle.
// A core reset ends an access that is waiting for its answer with SLVERR. It
// reaches every register that the master sees through a synchronizer, so that
// they change only at clock edges, and only the request toggle clears at once.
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

  // Core reset as seen here. The stretched reset clears the request toggle at
  // once; everything else sees the core reset as core_running, which changes
  // only at an edge and also catches a pulse shorter than a clock. In test
  // mode every reset bypasses its synchronizers, so there the core reset
  // clears the whole handshake at once and core_running follows the pin.
  logic core_rst_cfg_n;
  logic handshake_rst_n;
  logic answer_rst_n;
  logic core_seen_running;
  logic core_running;

  reset_synchronizer u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_cfg_n)
  );

  assign handshake_rst_n = rst_n & core_rst_cfg_n;
  assign answer_rst_n = rst_n & (core_rst_cfg_n | !test_mode);

  synchronizer u_core_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_rst_cfg_n),
    .q    (core_seen_running)
  );

  assign core_running = test_mode ? core_rst_cfg_n : core_seen_running;

  // Answer from core. A core reset clears answer_toggle, which can look like
  // an answer. The answer takes two stages more than core_running, so that
  // such a change reaches answer_event no sooner than core_running falls, even
  // when the core reset reaches this side's synchronizer a clock late. Test
  // mode, which clears the handshake at once, skips them.
  logic answer_sync;
  logic [1:0] answer_late;
  logic answer_seen;
  logic answer_copy;
  logic answer_event;

  synchronizer u_answer_sync (
    .clk  (clk),
    .rst_n(answer_rst_n),
    .d    (answer_toggle),
    .q    (answer_sync)
  );

  always_ff @(posedge clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      answer_late <= 2'b00;
      answer_copy <= 1'b0;
    end else if (!core_running) begin
      answer_late <= 2'b00;
      answer_copy <= 1'b0;
    end else begin
      answer_late <= {answer_late[0], answer_sync};
      answer_copy <= answer_seen;
    end
  end

  assign answer_seen = test_mode ? answer_sync : answer_late[1];
  assign answer_event = answer_seen ^ answer_copy;

  // Acceptance
  logic write_accept;
  logic read_accept;
  logic pending;
  logic idle;
  logic write_waiting;

  assign idle = !(write_accept | read_accept | pending | axi_bvalid | axi_rvalid);
  assign write_waiting = axi_awvalid & axi_wvalid;

  // A ready is raised only while both sides run. One raised before a core
  // reset is still taken at the next edge, because the master sees it through
  // the output path, and that access ends with SLVERR.
  logic write_raise;
  logic read_raise;
  logic running;

  assign write_raise = idle & write_waiting & core_running & running;
  assign read_raise = idle & axi_arvalid & !write_waiting & core_running & running;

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

  // Request, held until the next access. The register file may still perform
  // a write from it up to four core clocks after the configuration reset
  // arrives, so it is cleared through a synchronizer, at the third edge or
  // later, once the register file has dropped the access.
  synchronizer u_running_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (running)
  );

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

  // Request live from the raise of its ready until a core reset. The
  // response side reads request_live, which changes at edges. The handover
  // takes handover_live as well, which the stretched reset clears at once, so
  // that no access raised after a core reset reaches the core, however short
  // the reset and however late core_running falls.
  logic request_live;
  logic handover_live;

  always_ff @(posedge clk or negedge answer_rst_n) begin
    if (!answer_rst_n) request_live <= 1'b0;
    else if (!core_running) request_live <= 1'b0;
    else if (write_raise | read_raise) request_live <= 1'b1;
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) handover_live <= 1'b0;
    else if (!core_running) handover_live <= 1'b0;
    else if (write_raise | read_raise) handover_live <= 1'b1;
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) request_toggle <= 1'b0;
    else if (!core_running) request_toggle <= 1'b0;
    else request_toggle <= request_toggle ^ ((write_accept | read_accept) & request_live & handover_live);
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

  // Response. Only the valid register decides on it and pending follows that
  // register a clock later. An answer in the clock in which core_running
  // falls may be the core reset's, so it ends with SLVERR.
  logic in_core;
  logic respond;
  logic respond_error;

  assign in_core = request_in_core & core_running;
  assign respond = pending & (answer_event | !in_core);
  assign respond_error = answer_error | !in_core;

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
      axi_rdata <= in_core ? answer_read_data : 32'd0;
    end
  end

endmodule
