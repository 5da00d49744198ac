// AXI4-Lite master of the mso_top testbench, one access at a time
`timescale 1ns/1ps
module mso_axi_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import mso_tb_pkg::*;

  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real SAMPLE_AHEAD_NS = 0.3;
  localparam int HANG_LIMIT = 400;

  real cfg_period_ns;
  int response_delay;

  // Accesses the slave owes an answer to
  bit awaiting_write;
  bit awaiting_read;

  // Times of the last access, for the runs that aim at a clock
  real request_time_ns;
  real accept_time_ns;
  real response_time_ns;
  int request_cycles;
  int response_cycles;

  // Settled values, taken just before a rising edge
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    cfg_period_ns = 15.384;
    response_delay = 0;
    awaiting_write = 0;
    awaiting_read = 0;
    request_time_ns = 0.0;
    accept_time_ns = 0.0;
    response_time_ns = 0.0;
    request_cycles = 0;
    response_cycles = 0;
  end

  // No answer without a question
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && bvalid && !awaiting_write)
      fail("write response with no write outstanding");
    if (cfg_rst_n && rvalid && !awaiting_read)
      fail("read response with no read outstanding");
  end

  // A master in the configuration domain forgets its accesses on reset
  always @(negedge cfg_rst_n) begin
    awaiting_write = 0;
    awaiting_read = 0;
  end

  // Just after a rising edge
  task automatic drive_point();
    @(posedge cfg_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // Just before the next rising edge
  task automatic sample_point();
    #(cfg_period_ns - DRIVE_DELAY_NS - SAMPLE_AHEAD_NS);
    s_awready = awready;
    s_wready = wready;
    s_bvalid = bvalid;
    s_bresp = bresp;
    s_arready = arready;
    s_rvalid = rvalid;
    s_rdata = rdata;
    s_rresp = rresp;
  endtask

  task automatic idle();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endtask

  // Address and data of a write, the address leading by a number of cycles
  // (negative: the data leads); returns once both are taken
  task automatic request_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output bit accepted, input int address_lead = 0);
    int cycles;
    accepted = 0;
    drive_point();
    request_time_ns = $realtime;
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = (address_lead >= 0);
    wvalid = (address_lead <= 0);
    cycles = 0;
    forever begin
      sample_point();
      cycles++;
      if (!cfg_rst_n) begin
        idle();
        return;
      end
      if (s_awready != s_wready)
        fail($sformatf("awready %0d and wready %0d not raised together", s_awready, s_wready));
      if ((s_awready || s_wready) && !(awvalid && wvalid))
        fail("awready or wready raised before both valids");
      if (s_awready && s_wready && awvalid && wvalid)
        break;
      if (cycles > HANG_LIMIT) begin
        fail($sformatf("write to 0x%03h never accepted", address));
        idle();
        return;
      end
      drive_point();
      if (cycles >= (address_lead < 0 ? -address_lead : address_lead)) begin
        awvalid = 1;
        wvalid = 1;
      end
    end
    drive_point();
    accept_time_ns = $realtime;
    awaiting_write = 1;
    awvalid = 0;
    wvalid = 0;
    request_cycles = cycles;
    accepted = 1;
  endtask

  task automatic request_read(input logic [11:0] address, output bit accepted);
    int cycles;
    accepted = 0;
    drive_point();
    request_time_ns = $realtime;
    arvalid = 1;
    araddr = address;
    cycles = 0;
    forever begin
      sample_point();
      cycles++;
      if (!cfg_rst_n) begin
        idle();
        return;
      end
      if (s_arready)
        break;
      if (cycles > HANG_LIMIT) begin
        fail($sformatf("read of 0x%03h never accepted", address));
        idle();
        return;
      end
      drive_point();
    end
    drive_point();
    accept_time_ns = $realtime;
    awaiting_read = 1;
    arvalid = 0;
    request_cycles = cycles;
    accepted = 1;
  endtask

  task automatic await_write_response(output logic [1:0] response, output bit answered, input int limit = HANG_LIMIT);
    int cycles;
    bit seen;
    logic [1:0] held;
    response = 2'b11;
    answered = 0;
    cycles = 0;
    seen = 0;
    held = 2'b00;
    forever begin
      bready = (cycles >= response_delay);
      sample_point();
      cycles++;
      if (!cfg_rst_n) begin
        idle();
        return;
      end
      if (seen && (!s_bvalid || s_bresp != held))
        fail("bvalid or bresp changed before bready");
      if (s_bvalid && !seen) begin
        seen = 1;
        held = s_bresp;
        response_cycles = request_cycles + cycles;
      end
      if (s_bvalid && bready)
        break;
      if (cycles > limit) begin
        if (limit == HANG_LIMIT)
          fail("write never answered");
        idle();
        return;
      end
      drive_point();
    end
    drive_point();
    response_time_ns = $realtime;
    awaiting_write = 0;
    bready = 0;
    response = s_bresp;
    answered = 1;
  endtask

  task automatic await_read_response(output logic [31:0] data, output logic [1:0] response, output bit answered,
                                     input int limit = HANG_LIMIT);
    int cycles;
    bit seen;
    logic [1:0] held;
    logic [31:0] held_data;
    data = '0;
    response = 2'b11;
    answered = 0;
    cycles = 0;
    seen = 0;
    held = 2'b00;
    held_data = '0;
    forever begin
      rready = (cycles >= response_delay);
      sample_point();
      cycles++;
      if (!cfg_rst_n) begin
        idle();
        return;
      end
      if (seen && (!s_rvalid || s_rresp != held || s_rdata != held_data))
        fail("rvalid, rresp or rdata changed before rready");
      if (s_rvalid && !seen) begin
        seen = 1;
        held = s_rresp;
        held_data = s_rdata;
        response_cycles = request_cycles + cycles;
      end
      if (s_rvalid && rready)
        break;
      if (cycles > limit) begin
        if (limit == HANG_LIMIT)
          fail("read never answered");
        idle();
        return;
      end
      drive_point();
    end
    drive_point();
    response_time_ns = $realtime;
    awaiting_read = 0;
    rready = 0;
    data = s_rdata;
    response = s_rresp;
    answered = 1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, output bit answered);
    bit accepted;
    response = 2'b11;
    answered = 0;
    request_write(address, data, strobes, accepted);
    if (accepted)
      await_write_response(response, answered);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit answered);
    bit accepted;
    data = '0;
    response = 2'b11;
    answered = 0;
    request_read(address, accepted);
    if (accepted)
      await_read_response(data, response, answered);
  endtask

  // A read and a write offered in the same cycle; returns which was taken, the
  // other is withdrawn
  task automatic request_both(input logic [11:0] write_address, input logic [31:0] data,
                              input logic [11:0] read_address, output bit write_taken, output bit read_taken);
    int cycles;
    write_taken = 0;
    read_taken = 0;
    drive_point();
    request_time_ns = $realtime;
    awaddr = write_address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    araddr = read_address;
    arvalid = 1;
    cycles = 0;
    while (!write_taken && !read_taken && cycles < HANG_LIMIT) begin
      sample_point();
      cycles++;
      write_taken = s_awready && s_wready;
      read_taken = s_arready;
      drive_point();
    end
    request_cycles = cycles;
    accept_time_ns = $realtime;
    awaiting_write = write_taken;
    awaiting_read = read_taken;
    idle();
  endtask

endmodule
