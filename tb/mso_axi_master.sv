// AXI4-Lite master of the mso_top testbench, one access at a time
`timescale 1ns/1ps
package mso_axi_pkg;
  import mso_tb_pkg::*;

  class mso_axi_master;

    virtual mso_tb_if bus;

    localparam real DRIVE_DELAY_NS = 1.0;
    localparam real SAMPLE_AHEAD_NS = 0.3;
    localparam int HANG_LIMIT = 400;

    real cfg_period_ns;
    int response_delay;

    // Times of the last access, for the runs that aim at a clock
    real request_time_ns;
    real response_time_ns;
    int request_cycles;
    int response_cycles;
    int accepted_count;

    // Settled values, taken just before a rising edge
    logic s_awready;
    logic s_wready;
    logic s_bvalid;
    logic [1:0] s_bresp;
    logic s_arready;
    logic s_rvalid;
    logic [31:0] s_rdata;
    logic [1:0] s_rresp;

    // Just after a rising edge
    task automatic drive_point();
      @(posedge bus.cfg_clk);
      #(DRIVE_DELAY_NS);
    endtask

    // Just before the next rising edge
    task automatic sample_point();
      #(cfg_period_ns - DRIVE_DELAY_NS - SAMPLE_AHEAD_NS);
      s_awready = bus.awready;
      s_wready = bus.wready;
      s_bvalid = bus.bvalid;
      s_bresp = bus.bresp;
      s_arready = bus.arready;
      s_rvalid = bus.rvalid;
      s_rdata = bus.rdata;
      s_rresp = bus.rresp;
    endtask

    task automatic idle();
      bus.awvalid = 0;
      bus.wvalid = 0;
      bus.arvalid = 0;
      bus.bready = 0;
      bus.rready = 0;
    endtask

    // Address and data of a write, the address leading by some cycles or,
    // when the lead is negative, the data leading
    task automatic request_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 output bit accepted, input int address_lead = 0);
      int cycles;
      accepted = 0;
      drive_point();
      request_time_ns = $realtime;
      bus.awaddr = address;
      bus.wdata = data;
      bus.wstrb = strobes;
      bus.awvalid = (address_lead >= 0);
      bus.wvalid = (address_lead <= 0);
      cycles = 0;
      forever begin
        sample_point();
        cycles++;
        if (!bus.cfg_rst_n) begin
          idle();
          return;
        end
        if (s_awready != s_wready)
          fail($sformatf("awready %0d and wready %0d not raised together", s_awready, s_wready));
        if ((s_awready || s_wready) && !(bus.awvalid && bus.wvalid))
          fail("awready or wready raised before both valids");
        if (s_awready && s_wready && bus.awvalid && bus.wvalid)
          break;
        if (cycles > HANG_LIMIT) begin
          fail($sformatf("write to 0x%03h never accepted", address));
          idle();
          return;
        end
        drive_point();
        if (cycles >= (address_lead < 0 ? -address_lead : address_lead)) begin
          bus.awvalid = 1;
          bus.wvalid = 1;
        end
      end
      drive_point();
      bus.awaiting_write = 1;
      bus.awvalid = 0;
      bus.wvalid = 0;
      request_cycles = cycles;
      accepted_count++;
      accepted = 1;
    endtask

    task automatic request_read(input logic [11:0] address, output bit accepted);
      int cycles;
      accepted = 0;
      drive_point();
      request_time_ns = $realtime;
      bus.arvalid = 1;
      bus.araddr = address;
      cycles = 0;
      forever begin
        sample_point();
        cycles++;
        if (!bus.cfg_rst_n) begin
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
      bus.awaiting_read = 1;
      bus.arvalid = 0;
      request_cycles = cycles;
      accepted_count++;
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
        bus.bready = (cycles >= response_delay);
        sample_point();
        cycles++;
        if (!bus.cfg_rst_n) begin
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
        if (s_bvalid && bus.bready)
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
      bus.awaiting_write = 0;
      bus.bready = 0;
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
        bus.rready = (cycles >= response_delay);
        sample_point();
        cycles++;
        if (!bus.cfg_rst_n) begin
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
        if (s_rvalid && bus.rready)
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
      bus.awaiting_read = 0;
      bus.rready = 0;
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

    // A read and a write offered in the same cycle, the one not taken withdrawn
    task automatic request_both(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output bit write_taken, output bit read_taken);
      int cycles;
      write_taken = 0;
      read_taken = 0;
      drive_point();
      request_time_ns = $realtime;
      bus.awaddr = write_address;
      bus.wdata = data;
      bus.wstrb = 4'hF;
      bus.awvalid = 1;
      bus.wvalid = 1;
      bus.araddr = read_address;
      bus.arvalid = 1;
      cycles = 0;
      while (!write_taken && !read_taken && cycles < HANG_LIMIT) begin
        sample_point();
        cycles++;
        write_taken = s_awready && s_wready;
        read_taken = s_arready;
        drive_point();
      end
      request_cycles = cycles;
      bus.awaiting_write = write_taken;
      bus.awaiting_read = read_taken;
      if (write_taken || read_taken)
        accepted_count++;
      idle();
    endtask

    function new(virtual mso_tb_if bus);
      this.bus = bus;
      cfg_period_ns = 15.384;
      response_delay = 0;
      request_time_ns = 0.0;
      response_time_ns = 0.0;
      request_cycles = 0;
      response_cycles = 0;
      accepted_count = 0;
    endfunction

  endclass

endpackage
