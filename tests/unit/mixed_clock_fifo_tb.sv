// Unit test of mixed_clock_fifo: order and integrity under random traffic,
// throughput at full demand, and a reset of each side alone in mid-traffic
`timescale 1ns / 1ps

module mixed_clock_fifo_tb #(
  parameter int DEPTH = 24,
  parameter int WIDTH = 16
);

  real write_period = 7.407;
  real read_period = 7.692;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_full;
  logic             write_ready;
  logic             read_enable = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_empty;

  mixed_clock_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) dut (
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_enable(write_enable),
    .write_data  (write_data),
    .write_full  (write_full),
    .write_ready (write_ready),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_empty  (read_empty)
  );

  // Clocks at their own periods and a random phase
  initial begin
    #($urandom_range(0, 7000) / 1000.0);
    forever #(write_period / 2.0) write_clk = ~write_clk;
  end

  initial begin
    #($urandom_range(0, 7000) / 1000.0);
    forever #(read_period / 2.0) read_clk = ~read_clk;
  end

  // Scoreboard
  logic [WIDTH-1:0] expected [$];
  int               errors = 0;
  int               pushes = 0;
  int               pops = 0;
  int               write_cycles = 0;
  int               write_chance = 100;
  int               read_chance = 100;
  int               pushes_after_reset = 0;
  int               pushes_not_ready = 0;
  int               ready_clocks;
  logic [WIDTH-1:0] next_value = '0;
  int               full_demand_floor;

  always @(negedge write_rst_n or negedge read_rst_n) expected.delete();

  always @(posedge write_clk) begin
    write_cycles++;
    if (write_rst_n && write_enable && !write_full) begin
      expected.push_back(write_data);
      pushes++;
      pushes_after_reset++;
      if (!write_ready) pushes_not_ready++;
      next_value = next_value + 1'b1;
    end
    write_data <= next_value;
    write_enable <= ($urandom_range(0, 99) < write_chance);
  end

  always @(posedge read_clk) begin
    if (read_rst_n && read_enable && !read_empty) begin
      if (expected.size() == 0) begin
        $display("ERROR: read with nothing written, data %h", read_data);
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          $display("ERROR: read %h, expected %h", read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      pops++;
    end
    read_enable <= ($urandom_range(0, 99) < read_chance);
  end

  // Never more entries held than the FIFO has
  always @(posedge write_clk) begin
    if (expected.size() > DEPTH) begin
      $display("ERROR: %0d entries held in a FIFO of %0d", expected.size(), DEPTH);
      errors++;
    end
  end

  task automatic run_write_cycles(input int count);
    repeat (count) @(posedge write_clk);
  endtask

  task automatic measure(input string name, input int cycles, input int floor_permille);
    int start_pushes;
    int start_cycles;
    int permille;
    start_pushes = pushes;
    start_cycles = write_cycles;
    run_write_cycles(cycles);
    permille = ((pushes - start_pushes) * 1000) / (write_cycles - start_cycles);
    $display("writes per 1000 write clocks, %s: %0d", name, permille);
    if (permille < floor_permille) begin
      $display("ERROR: %s throughput below %0d", name, floor_permille);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("write_period=%f", write_period));
    void'($value$plusargs("read_period=%f", read_period));

    // Reset both
    #50;
    @(negedge write_clk) write_rst_n = 1'b1;
    @(negedge read_clk) read_rst_n = 1'b1;

    // Random traffic
    write_chance = 60;
    read_chance = 60;
    run_write_cycles(3000);
    write_chance = 90;
    read_chance = 30;
    run_write_cycles(1000);
    write_chance = 30;
    read_chance = 90;
    run_write_cycles(1000);

    // Full demand on both sides, both clock ratios
    write_chance = 100;
    read_chance = 100;
    run_write_cycles(100);
    full_demand_floor = (DEPTH < 6) ? 0 : int'(960.0 * write_period / read_period);
    if (full_demand_floor > 990) full_demand_floor = 990;
    measure("full demand", 4000, full_demand_floor);

    // Write side reset alone in mid-traffic
    write_chance = 70;
    read_chance = 70;
    run_write_cycles(500);
    @(posedge write_clk);
    #1 write_rst_n = 1'b0;
    pushes_after_reset = 0;
    #1;
    if (write_ready || !write_full) begin
      $display("ERROR: write side open in the clock of its own reset");
      errors++;
    end
    repeat (2) @(posedge read_clk);
    if (!read_empty) begin
      $display("ERROR: read side not empty during write reset");
      errors++;
    end
    repeat (5) @(posedge write_clk);
    @(negedge write_clk) write_rst_n = 1'b1;
    run_write_cycles(1);
    if (pushes_after_reset != 0) begin
      $display("ERROR: write accepted in the first cycle after write reset");
      errors++;
    end
    run_write_cycles(2000);

    // Read side reset alone in mid-traffic
    @(posedge read_clk);
    #1 read_rst_n = 1'b0;
    pushes_after_reset = 0;
    #1;
    if (write_ready || !write_full) begin
      $display("ERROR: write side open in the clock of the read reset");
      errors++;
    end
    repeat (2) @(posedge write_clk);
    if (!write_full || write_ready) begin
      $display("ERROR: write side open during read reset");
      errors++;
    end
    repeat (5) @(posedge read_clk);
    @(negedge read_clk) read_rst_n = 1'b1;
    run_write_cycles(2);
    if (pushes_after_reset != 0) begin
      $display("ERROR: write accepted before the read side left reset");
      errors++;
    end
    run_write_cycles(2000);

    // Drain
    write_chance = 0;
    read_chance = 100;
    run_write_cycles(20 + int'(2.0 * DEPTH * read_period / write_period));
    if (expected.size() != 0 || !read_empty) begin
      $display("ERROR: %0d entries left after draining", expected.size());
      errors++;
    end

    // Release of both sides with a slow write clock
    // The read side runs well before the write side's second clock, so
    // write_ready rises on the fourth write clock, two in each synchronizer.
    write_period = 40.0;
    run_write_cycles(2);
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    run_write_cycles(2);
    @(negedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    ready_clocks = 0;
    while (!write_ready && ready_clocks < 8) begin
      @(posedge write_clk);
      #0.1;
      ready_clocks++;
    end
    if (ready_clocks != 4) begin
      $display("ERROR: write_ready rose %0d write clocks after the release, expected 4", ready_clocks);
      errors++;
    end

    if (pushes_not_ready != 0) begin
      $display("ERROR: %0d writes accepted while not ready", pushes_not_ready);
      errors++;
    end
    $display("depth %0d, %0d writes, %0d reads, %0d errors", DEPTH, pushes, pops, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
