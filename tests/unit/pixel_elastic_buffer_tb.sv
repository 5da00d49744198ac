// Unit test of pixel_elastic_buffer: lines at the link's peak and average
// rates through an unpacker-like skid queue, delivery gated by ctl_enable,
// overflow events, each side's reset alone in mid-traffic, and short resets
// of each side at many phases with edge monitors on what each side takes
`timescale 1ns / 1ps

module pixel_elastic_buffer_tb;

  import mso_pkg::*;

  real lane_period = 7.407;
  real core_period = 7.692;

  localparam int LINE_CLOCKS = 519;
  localparam int SKID_ENTRIES = 4;

  logic                 lane_clk = 1'b0;
  logic                 core_clk = 1'b0;
  logic                 lane_rst_n = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 entry_valid = 1'b0;
  logic [PAIR_BITS+1:0] entry = '0;
  logic                 overflow = 1'b0;
  logic                 fifo_full;
  logic                 accept;
  logic                 ctl_enable = 1'b1;
  logic                 pix_valid;
  logic [PAIR_BITS-1:0] pix_pair;
  logic                 pix_line_start;
  logic                 pix_frame_start;
  logic                 overflow_event;

  pixel_elastic_buffer dut (
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .overflow       (overflow),
    .fifo_full      (fifo_full),
    .accept         (accept),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctl_enable     (ctl_enable),
    .pix_valid      (pix_valid),
    .pix_pair       (pix_pair),
    .pix_line_start (pix_line_start),
    .pix_frame_start(pix_frame_start),
    .overflow_event (overflow_event)
  );

  initial begin
    #($urandom_range(0, 7000) / 1000.0);
    forever #(lane_period / 2.0) lane_clk = ~lane_clk;
  end

  initial begin
    #($urandom_range(0, 7000) / 1000.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Source: 32 bits a lane clock in 55 of each 64 symbols, a pair per 60 bits
  // of both lanes, lines of a header and 480 pairs every LINE_CLOCKS clocks
  logic [PAIR_BITS+1:0] skid [$];
  logic [PAIR_BITS+1:0] written [$];
  int                   line_clock = 0;
  int                   line_number = 0;
  int                   pairs_made = 0;
  int                   credit = 0;
  int                   overflows = 0;
  int                   forced_overflows = 0;
  logic                 waiting_header = 1'b0;
  logic                 force_overflow = 1'b0;
  int                   errors = 0;

  function automatic logic [PAIR_BITS+1:0] pair_entry(input int line, input int pair);
    return {2'b00, 12'(line), 18'(pair * 7 + 3), 12'(pair), 18'(line * 5 + pair)};
  endfunction

  function automatic logic [PAIR_BITS+1:0] header_entry(input int line);
    return {line == 0, 1'b1, 47'd0, line[0], 12'(line)};
  endfunction

  task automatic make(input logic [PAIR_BITS+1:0] value);
    if (skid.size() >= SKID_ENTRIES) begin
      overflow <= 1'b1;
      overflows++;
    end else begin
      skid.push_back(value);
    end
  endtask

  always @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      skid.delete();
      entry_valid <= 1'b0;
      overflow <= 1'b0;
      waiting_header = 1'b1;
      stale = written.size();
    end else begin
      overflow <= force_overflow;
      if (!accept) stale = written.size();

      // Write side: one entry a clock, held while full
      if (entry_valid && !fifo_full) begin
        written.push_back(entry);
        void'(skid.pop_front());
      end

      // Make this clock's pairs
      if (line_clock == 0) begin
        if (line_number % 8 == 7) line_number = 0;
        else line_number++;
        pairs_made = 0;
        credit = 0;
        make(header_entry(line_number));
      end else if (pairs_made < PAIRS_PER_LINE && (line_clock % 16) < 14) begin
        credit += ((line_clock % 16) == 13) ? 28 : 32;
        while (credit >= 30 && pairs_made < PAIRS_PER_LINE) begin
          credit -= 30;
          make(pair_entry(line_number, pairs_made));
          pairs_made++;
        end
      end
      line_clock = (line_clock + 1) % LINE_CLOCKS;

      // Unpacker rule: nothing while not accepted, then resume at a header
      if (!accept) begin
        skid.delete();
        waiting_header = 1'b1;
      end
      while (waiting_header && skid.size() > 0 && !skid[0][PAIR_BITS]) void'(skid.pop_front());
      if (skid.size() > 0) waiting_header = 1'b0;

      entry_valid <= (skid.size() > 0);
      if (skid.size() > 0) entry <= skid[0];
    end
  end

  // A reset empties the buffer. The entries written before the lane side
  // clears may still be delivered until the core side stops, and show on the
  // outputs until the fourth core edge after the reset (later by the
  // synchronizer's stages held in the late passes). They are dropped then.
  int stale = 0;
  int stale_edges = 4;
  int core_edges_since_reset = 0;

  always @(negedge lane_rst_n or negedge core_rst_n) core_edges_since_reset = 0;

  // Core side: every delivered entry in order, with a gap only before a header
  int delivered = 0;
  int events = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && overflow_event) events++;
    if (core_rst_n && pix_valid) begin
      logic [PAIR_BITS+1:0] seen;
      int                   skipped;
      seen = {pix_frame_start, pix_line_start, pix_pair};
      skipped = 0;
      while (written.size() > 0 && written[0] != seen) begin
        void'(written.pop_front());
        if (stale > 0) stale--;
        skipped++;
      end
      if (written.size() == 0) begin
        $display("ERROR: delivered %h at %t, never written", seen, $time);
        errors++;
      end else begin
        void'(written.pop_front());
        if (stale > 0) stale--;
        if (skipped != 0 && !pix_line_start) begin
          $display("ERROR: %0d entries lost inside a line before %h", skipped, seen);
          errors++;
        end
      end
      delivered++;
    end
    core_edges_since_reset++;
    if (!core_rst_n || core_edges_since_reset >= stale_edges) begin
      repeat (stale) void'(written.pop_front());
      stale = 0;
    end
  end

  // Edge monitors. What each side's registers take from the buffer changes
  // only at an edge of that side's clock, or at once on that side's own
  // reset. The core side takes the FIFO's head only while it is not empty.
  realtime                lane_edge = -1.0;
  realtime                core_edge = -1.0;
  logic                   monitoring = 1'b0;
  int                     lane_edge_faults = 0;
  int                     core_edge_faults = 0;
  logic [PAIR_BITS+2:0]   core_view;

  assign core_view = {dut.empty, dut.empty ? '0 : dut.head};

  always @(posedge lane_clk) lane_edge = $realtime;
  always @(posedge core_clk) core_edge = $realtime;

  always @(fifo_full or accept) begin
    if (monitoring && $realtime != lane_edge && lane_rst_n) begin
      if (lane_edge_faults < 5) $display("ERROR: accept or fifo_full changed between lane edges at %0t", $realtime);
      lane_edge_faults++;
    end
  end

  always @(core_view or overflow_event) begin
    if (monitoring && $realtime != core_edge && core_rst_n) begin
      if (core_edge_faults < 5) $display("ERROR: FIFO head or overflow event changed between core edges at %0t",
                                         $realtime);
      core_edge_faults++;
    end
  end

  // Late resolution. The first stage of each synchronizer that tells a side
  // of the other side's reset keeps its old value at the first edges after
  // that reset arrives, one edge for a stage that resolves late, two for a
  // FIFO flag that also reaches it after an edge. The overflow toggle's
  // lane_running takes one edge only: it samples a reset synchronizer, whose
  // low time would move with such a reset.
  int late_edges = 0;

  always @(negedge lane_rst_n) begin
    if (late_edges > 0) begin
      force dut.u_fifo.u_write_running_sync.sync_meta = 1'b1;
      force dut.u_lane_running_sync.sync_meta = 1'b1;
      @(posedge core_clk);
      #0.1;
      release dut.u_lane_running_sync.sync_meta;
      repeat (late_edges - 1) @(posedge core_clk);
      #0.1;
      release dut.u_fifo.u_write_running_sync.sync_meta;
    end
  end

  always @(negedge core_rst_n) begin
    if (late_edges > 0) begin
      force dut.u_fifo.u_read_running_sync.sync_meta = 1'b1;
      repeat (late_edges) @(posedge lane_clk);
      #0.1;
      release dut.u_fifo.u_read_running_sync.sync_meta;
    end
  end

  // Short resets of one side at 24 phases of a line, 0.5, 3 and 9 ns wide,
  // each 1.3 lines after the last. Before every second one the unpacker
  // reports an overflow, so that the reset clears a set toggle. Every
  // overflow gives exactly one event, and lines are delivered between the
  // resets.
  task automatic short_resets(input logic lane_side);
    realtime widths [3] = '{0.5, 3.0, 9.0};
    int pulses;
    int start;
    pulses = 0;
    events = 0;
    start = delivered;
    foreach (widths[w]) begin
      for (int step = 0; step < 24; step++) begin
        core_clocks(640);
        if (step % 2) begin
          @(posedge lane_clk) force_overflow = 1'b1;
          @(posedge lane_clk) force_overflow = 1'b0;
          pulses++;
          core_clocks(20);
        end
        #(0.31 * step);
        if (lane_side) lane_rst_n = 1'b0;
        else core_rst_n = 1'b0;
        #(widths[w]);
        lane_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
    end
    core_clocks(2 * LINE_CLOCKS);
    if (events != pulses) begin
      $display("ERROR: %0d overflow events for %0d overflows around short %s resets", events, pulses,
               lane_side ? "lane" : "core");
      errors++;
    end
    if (delivered - start < 60 * (PAIRS_PER_LINE / 2)) begin
      $display("ERROR: %0d entries delivered around short %s resets", delivered - start, lane_side ? "lane" : "core");
      errors++;
    end
  endtask

  task automatic core_clocks(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    int start;

    void'($value$plusargs("lane_period=%f", lane_period));
    void'($value$plusargs("core_period=%f", core_period));

    #50;
    @(negedge lane_clk) lane_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;

    // Steady lines
    start = delivered;
    core_clocks(30 * LINE_CLOCKS);
    $display("depth %0d: %0d entries delivered in 30 lines, %0d overflows", ELASTIC_ENTRIES, delivered - start,
             overflows);
    if (overflows != 0 || delivered - start < 29 * (PAIRS_PER_LINE + 1)) begin
      $display("ERROR: throughput");
      errors++;
    end

    // Enable dropped and raised in mid-line
    repeat (6) begin
      core_clocks($urandom_range(50, 900));
      ctl_enable = 1'b0;
      core_clocks($urandom_range(1, 700));
      ctl_enable = 1'b1;
    end
    core_clocks(2 * LINE_CLOCKS);

    // Overflow pulses, single and in a burst
    events = 0;
    repeat (3) begin
      @(posedge lane_clk) force_overflow = 1'b1;
      @(posedge lane_clk) force_overflow = 1'b0;
      repeat (20) @(posedge lane_clk);
    end
    @(posedge lane_clk) force_overflow = 1'b1;
    repeat (9) @(posedge lane_clk);
    force_overflow = 1'b0;
    core_clocks(20);
    if (events < 4 || events > 6) begin
      $display("ERROR: %0d overflow events for 3 pulses and a burst", events);
      errors++;
    end

    // Lane reset alone in mid-traffic
    core_clocks(300);
    #1 lane_rst_n = 1'b0;
    core_clocks(4);
    if (pix_valid || accept) begin
      $display("ERROR: delivery or accept during lane reset");
      errors++;
    end
    start = delivered;
    core_clocks(10);
    @(negedge lane_clk) lane_rst_n = 1'b1;
    @(posedge lane_clk);
    if (accept) begin
      $display("ERROR: accept in the first clock after lane reset");
      errors++;
    end
    if (delivered != start) begin
      $display("ERROR: delivered during lane reset");
      errors++;
    end
    core_clocks(3 * LINE_CLOCKS);

    // Core reset alone in mid-traffic
    core_clocks(200);
    #1 core_rst_n = 1'b0;
    repeat (3) @(posedge lane_clk);
    if (accept || !fifo_full) begin
      $display("ERROR: lane side open during core reset");
      errors++;
    end
    core_clocks(10);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(posedge core_clk);
    if (pix_valid) begin
      $display("ERROR: delivery in the first clock after core reset");
      errors++;
    end
    start = delivered;
    core_clocks(3 * LINE_CLOCKS);
    if (delivered - start < 2 * (PAIRS_PER_LINE + 1)) begin
      $display("ERROR: no recovery after core reset");
      errors++;
    end

    // Short resets of each side, then again with late synchronizer stages
    monitoring = 1'b1;
    for (int late = 0; late <= 2; late++) begin
      $display("test: short resets, the other side's reset seen %0d edges late", late);
      late_edges = late;
      stale_edges = 4 + late;
      short_resets(1'b1);
      short_resets(1'b0);
    end
    late_edges = 0;
    stale_edges = 4;
    monitoring = 1'b0;
    if (lane_edge_faults != 0 || core_edge_faults != 0) begin
      $display("ERROR: short resets: %0d lane side and %0d core side changes between edges", lane_edge_faults,
               core_edge_faults);
      errors++;
    end

    if (overflows != 0) begin
      $display("ERROR: %0d skid overflows", overflows);
      errors++;
    end
    $display("%0d entries delivered, %0d errors", delivered, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
