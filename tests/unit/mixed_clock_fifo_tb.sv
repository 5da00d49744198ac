// Unit test of mixed_clock_fifo: order and integrity under random traffic,
// throughput at full demand, a reset of each side alone in mid-traffic, and
// short resets of each side at many phases with edge monitors on each side's
// outputs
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

  // Emptying on a reset. The entries written before the write side clears
  // may still be read until the read side stops, at the third read edge after
  // the reset (later by the synchronizer's stages held in the late passes),
  // and are dropped then.
  int stale = 0;
  int stale_edges = 3;
  int read_edges_since_reset = 0;

  always @(negedge write_rst_n or negedge read_rst_n) read_edges_since_reset = 0;

  // Until the read side sees a write side reset, its view of the write
  // pointer can be wrong, and it may take entries that were never written.
  // Its reader drops whatever it takes then, so those reads are not checked.
  int read_edges_since_write_reset = 1000;
  int dropped = 0;

  always @(negedge write_rst_n) read_edges_since_write_reset = 0;

  always @(posedge write_clk) begin
    write_cycles++;
    if (!write_ready) stale = expected.size();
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
    if (read_rst_n && read_enable && !read_empty && read_edges_since_write_reset < stale_edges) begin
      dropped++;
      if (stale > 0) begin
        void'(expected.pop_front());
        stale--;
      end
    end else if (read_rst_n && read_enable && !read_empty) begin
      if (expected.size() == 0) begin
        $display("ERROR: read with nothing written, data %h", read_data);
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          $display("ERROR: read %h, expected %h", read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        if (stale > 0) stale--;
      end
      pops++;
    end
    read_edges_since_reset++;
    read_edges_since_write_reset++;
    if (!read_rst_n || read_edges_since_reset >= stale_edges) begin
      repeat (stale) void'(expected.pop_front());
      stale = 0;
    end
    read_enable <= ($urandom_range(0, 99) < read_chance);
  end

  // Never more entries held than the FIFO has. Until the write side sees a
  // read side reset, its view of the read pointer can be wrong and it may
  // overfill the FIFO, whose entries that reset drops.
  int write_edges_since_read_reset = 1000;

  always @(negedge read_rst_n) write_edges_since_read_reset = 0;

  always @(posedge write_clk) begin
    write_edges_since_read_reset++;
    if (expected.size() > DEPTH && write_edges_since_read_reset > stale_edges + 4) begin
      $display("ERROR: %0d entries held in a FIFO of %0d", expected.size(), DEPTH);
      errors++;
    end
  end

  // Edge monitors. What each side's registers take from the FIFO changes
  // only at an edge of that side's clock, or at once on that side's own
  // reset. The read side takes the data only while the FIFO is not empty.
  realtime    write_edge = -1.0;
  realtime    read_edge = -1.0;
  logic       monitoring = 1'b0;
  int         write_edge_faults = 0;
  int         read_edge_faults = 0;
  logic [WIDTH:0] read_view;

  assign read_view = {read_empty, read_empty ? '0 : read_data};

  always @(posedge write_clk) write_edge = $realtime;
  always @(posedge read_clk) read_edge = $realtime;

  always @(write_full or write_ready) begin
    if (monitoring && $realtime != write_edge && write_rst_n) begin
      if (write_edge_faults < 5) $display("ERROR: write side output changed between write edges at %0t", $realtime);
      write_edge_faults++;
    end
  end

  always @(read_view) begin
    if (monitoring && $realtime != read_edge && read_rst_n) begin
      if (read_edge_faults < 5) $display("ERROR: read side output changed between read edges at %0t", $realtime);
      read_edge_faults++;
    end
  end

  // Late resolution. The first stage of the synchronizer that tells a side
  // of the other side's reset keeps its old value at the first edges after
  // that reset arrives, one edge for a stage that resolves late, two for a
  // reset that also reaches it after an edge.
  int late_edges = 0;

  always @(negedge write_rst_n) begin
    if (late_edges > 0) begin
      force dut.u_write_running_sync.sync_meta = 1'b1;
      repeat (late_edges) @(posedge read_clk);
      #0.1;
      release dut.u_write_running_sync.sync_meta;
    end
  end

  always @(negedge read_rst_n) begin
    if (late_edges > 0) begin
      force dut.u_read_running_sync.sync_meta = 1'b1;
      repeat (late_edges) @(posedge write_clk);
      #0.1;
      release dut.u_read_running_sync.sync_meta;
    end
  end

  // Short resets of one side at 64 phases, 0.5, 3 and 9 ns wide, in random
  // traffic. Both sides must take up the traffic again within 40 write clocks
  // with every entry in order.
  task automatic short_resets(input logic write_side);
    realtime widths [3] = '{0.5, 3.0, 9.0};
    int pushes_before;
    int pops_before;
    foreach (widths[w]) begin
      for (int step = 0; step < 64; step++) begin
        run_write_cycles(30);
        #(0.23 * step);
        if (write_side) write_rst_n = 1'b0;
        else read_rst_n = 1'b0;
        #(widths[w]);
        write_rst_n = 1'b1;
        read_rst_n = 1'b1;
        pushes_before = pushes;
        pops_before = pops;
        run_write_cycles(40);
        if (pushes == pushes_before || pops == pops_before) begin
          $display("ERROR: no traffic within 40 write clocks of a %0.1f ns %s reset", widths[w],
                   write_side ? "write" : "read");
          errors++;
        end
      end
    end
  endtask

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
    repeat (3) @(posedge read_clk);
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

    // Read side reset alone in mid-traffic. The write side sees it at its
    // second write edge, or its third if the reset meets an edge.
    @(posedge read_clk);
    #1 read_rst_n = 1'b0;
    repeat (3) @(posedge write_clk);
    #0.1;
    pushes_after_reset = 0;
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

    // Short resets of each side, then again with late synchronizer stages
    write_chance = 70;
    read_chance = 70;
    monitoring = 1'b1;
    for (int late = 0; late <= 2; late++) begin
      $display("test: short resets, the other side's reset seen %0d edges late", late);
      late_edges = late;
      stale_edges = 3 + late;
      short_resets(1'b1);
      short_resets(1'b0);
    end
    late_edges = 0;
    stale_edges = 3;
    monitoring = 1'b0;
    run_write_cycles(20);
    if (write_edge_faults != 0 || read_edge_faults != 0) begin
      $display("ERROR: short resets: %0d write side and %0d read side output changes between edges",
               write_edge_faults, read_edge_faults);
      errors++;
    end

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
