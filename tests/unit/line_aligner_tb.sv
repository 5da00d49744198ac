`timescale 1ns/1ps
// Line aligner with its timing generator, four writers and four readers:
// acquisition, line start latency, MIN_LINE_PERIOD, lost lines, overflow,
// the time-out, forced free-run, the line period measure, acquisition
// between the segments' line 0 ends and a segment enabled in mid-frame
module line_aligner_tb;

  int vactive = 10;
  int vtotal = 14;
  int free_run_lines = 14;

  int errors = 0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [4:0]        lock_delay = 5'd8;
  logic [11:0]       min_line_period = 12'd490;
  logic [15:0]       line_timeout = 16'd2000;
  logic              freerun_request = 1'b0;
  logic [3:0]        segment_enable = 4'hF;
  logic [3:0]        segment_locked = 4'hF;
  logic [3:0]        entry_valid = '0;
  logic [3:0]        entry_header = '0;
  logic [3:0]        entry_first = '0;
  logic [3:0][59:0]  entry_pair = '0;
  logic [3:0][11:0]  entry_line;
  logic [3:0]        entry_parity;
  logic [3:0]        line_header;
  logic [3:0]        line_claim;
  logic [3:0]        line_complete;
  logic [3:0][11:0]  header_line;
  logic [3:0]        header_parity;
  logic [3:0]        queue_full;
  logic [3:0][1:0]   next_ram;
  logic [3:0]        line_overflow;
  logic [3:0]        read_done;
  logic [3:0]        read_show;
  logic [3:0][1:0]   read_ram;
  logic              free_running;
  logic              silent;
  logic              frame_hold;
  logic              start_command;
  logic [11:0]       start_line;
  logic              start_pattern;
  logic              blanking;
  logic              holding;
  logic              frame_due;
  logic              line_start;
  logic              frame_start;
  logic [9:0]        pattern_row;
  logic              line_pattern;
  logic              mode_change;
  logic              line_timeout_event;
  logic              freerun_active;
  logic              acquiring;
  logic [21:0]       line_period;
  logic [12:0]       ram_line [4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_line[s] = entry_pair[s][11:0];
      entry_parity[s] = entry_pair[s][12];
    end
  end

  line_aligner dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .vactive(12'(vactive)), .lock_delay(lock_delay), .min_line_period(min_line_period),
    .line_timeout(line_timeout), .freerun_request(freerun_request),
    .segment_enable(segment_enable), .segment_locked(segment_locked),
    .entry_valid(entry_valid), .entry_header(entry_header), .entry_first(entry_first), .entry_end(4'b0000),
    .entry_line(entry_line), .entry_parity(entry_parity),
    .line_header(line_header), .line_claim(line_claim), .line_complete(line_complete),
    .header_line(header_line), .header_parity(header_parity),
    .queue_full(queue_full), .next_ram(next_ram),
    .read_done(read_done), .read_show(read_show), .read_ram(read_ram),
    .line_start(line_start), .blanking(blanking), .holding(holding), .frame_due(frame_due),
    .free_running(free_running), .silent(silent), .frame_hold(frame_hold),
    .start_command(start_command), .start_line(start_line), .start_pattern(start_pattern),
    .mode_change(mode_change), .line_timeout_event(line_timeout_event),
    .freerun_active(freerun_active), .acquiring(acquiring), .line_period(line_period)
  );

  timing_generator u_timing (
    .clk(clk), .rst_n(rst_n),
    .vactive(12'(vactive)), .fr_line_period(12'd500), .fr_frame_lines(12'(free_run_lines)),
    .free_running(free_running), .silent(silent), .frame_hold(frame_hold),
    .start_command(start_command), .start_line(start_line), .start_pattern(start_pattern),
    .blanking(blanking), .holding(holding), .frame_due(frame_due),
    .line_start(line_start), .frame_start(frame_start), .pattern_row(pattern_row),
    .line_pattern(line_pattern)
  );

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic              write_request;
    logic [1:0]        write_ram;
    logic [8:0]        write_address;
    logic [63:0]       write_data;
    logic              read_request;
    logic [1:0]        read_select;
    logic [8:0]        read_address;
    logic              pair_valid;
    logic [59:0]       pair_data;
    logic              parity_error;

    line_writer u_writer (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
      .entry_valid(entry_valid[s]), .entry_header(entry_header[s]), .entry_pair(entry_pair[s]),
      .queue_full(queue_full[s]), .next_ram(next_ram[s]),
      .line_header(line_header[s]), .line_claim(line_claim[s]), .line_complete(line_complete[s]),
      .header_line(header_line[s]), .header_parity(header_parity[s]), .line_overflow(line_overflow[s]),
      .write_request(write_request), .write_ram(write_ram), .write_address(write_address),
      .write_data(write_data)
    );

    line_reader u_reader (
      .clk(clk), .rst_n(rst_n),
      .line_start(line_start), .line_show(read_show[s]), .line_ram(read_ram[s]),
      .read_request(read_request), .read_ram(read_select), .read_address(read_address),
      .read_done(read_done[s]), .ram_data('0),
      .pair_valid(pair_valid), .pair_data(pair_data), .parity_error(parity_error)
    );

    // The reader and the writer never share a RAM
    always @(posedge clk) begin
      if (write_request && read_request && write_ram == read_select) begin
        errors++;
        $display("ERROR: segment %0d writes and reads RAM %0d", s, write_ram);
      end
    end

    // Line that each RAM holds, as its header named it
    always @(posedge clk) begin
      if (line_header[s]) ram_line[s][write_ram] = {header_parity[s], header_line[s]};
    end
  end

  always #5 clk = ~clk;

  longint cycle = 0;

  // Source schedule of each segment
  int period = 500;
  int skew [4] = '{0, 0, 0, 0};
  int drop_segment = -1;
  int drop_line = -1;
  int drop_frame = -1;
  longint stop_at = 0;
  longint pause_from = 0;
  longint pause_to = 0;
  longint source_start = 20;

  // Observations
  longint complete_at [4];
  longint last_complete = 0;
  longint start_at [$];
  int start_number [$];
  logic [3:0] start_show [$];
  int overflows = 0;
  int mode_changes = 0;
  int timeouts = 0;
  longint timeout_at = 0;
  longint delay_seen [$];
  longint frame_start_at [$];
  longint acquire_at [$];
  longint first_done_at [4][$];
  int start_parity [$];
  int wrong_lines = 0;
  bit was_acquiring = 1'b0;

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (line_complete[s]) begin
        complete_at[s] = cycle;
        last_complete = cycle;
        if (header_line[s] == '0) first_done_at[s].push_back(cycle);
      end
      if (line_overflow[s]) overflows++;
    end
    if (start_command) begin
      if (!start_pattern && !freerun_active) delay_seen.push_back(cycle - last_complete);
    end
    if (line_start) begin
      start_at.push_back(cycle);
      start_number.push_back(int'(u_timing.line_number));
      start_show.push_back(read_show);
      check_shown();
    end
    if (frame_start) frame_start_at.push_back(cycle);
    if (acquiring && !was_acquiring) acquire_at.push_back(cycle);
    was_acquiring = acquiring;
    if (mode_change) mode_changes++;
    if (line_timeout_event) begin
      timeouts++;
      timeout_at = cycle;
    end
  end

  // Each segment sends a header at phase 5 of its line slot and 480 pairs
  // one a clock after it
  int source_line [4];
  bit source_parity [4];
  int source_phase [4];
  int source_frame [4];
  bit source_running [4];
  bit delivering [4];
  logic [3:0][3:0] enable_delay = '1;

  // As in the segment, entries follow segment_enable four clocks late and
  // start again only at a header
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) enable_delay[s] <= {enable_delay[s][2:0], segment_enable[s]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_source
    always @(negedge clk) begin
      entry_valid[s] = 1'b0;
      entry_header[s] = 1'b0;
      entry_first[s] = 1'b0;
      if (rst_n && !source_running[s] && cycle == source_start + skew[s]) source_running[s] = 1'b1;
      if (source_running[s]) begin
        if ((stop_at == 0 || cycle < stop_at) && !(cycle >= pause_from && cycle < pause_to) && source_line[s] < vactive
            && !(s == drop_segment && source_line[s] == drop_line && (drop_frame < 0 || source_frame[s] == drop_frame))) begin
          if (source_phase[s] == 5) begin
            entry_valid[s] = 1'b1;
            entry_header[s] = 1'b1;
            entry_first[s] = (source_line[s] == 0);
            entry_pair[s] = {47'b0, source_parity[s], 12'(source_line[s])};
          end else if (source_phase[s] > 5 && source_phase[s] <= 485) begin
            entry_valid[s] = 1'b1;
            entry_pair[s] = 60'(source_phase[s]);
          end
        end
        source_phase[s] = source_phase[s] + 1;
        if (source_phase[s] == period) begin
          source_phase[s] = 0;
          source_line[s] = source_line[s] + 1;
          if (source_line[s] == vtotal) begin
            source_line[s] = 0;
            source_parity[s] = ~source_parity[s];
            source_frame[s] = source_frame[s] + 1;
          end
        end
      end
      if (!enable_delay[s][3]) delivering[s] = 1'b0;
      else if (entry_valid[s] && entry_header[s]) delivering[s] = 1'b1;
      if (!delivering[s]) begin
        entry_valid[s] = 1'b0;
        entry_header[s] = 1'b0;
        entry_first[s] = 1'b0;
      end
    end
  end

  task automatic expect_equal(string what, longint value, longint wanted);
    if (value != wanted) begin
      errors++;
      $display("ERROR: %s is %0d, expected %0d", what, value, wanted);
    end
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    start_at.delete();
    start_number.delete();
    start_show.delete();
    start_parity.delete();
    delay_seen.delete();
    frame_start_at.delete();
    acquire_at.delete();
    for (int s = 0; s < 4; s++) first_done_at[s].delete();
    overflows = 0;
    wrong_lines = 0;
    mode_changes = 0;
    timeouts = 0;
    repeat (3) @(negedge clk);
    cycle = 0;
    for (int s = 0; s < 4; s++) begin
      source_line[s] = 0;
      source_parity[s] = 1'b0;
      source_phase[s] = 0;
      source_frame[s] = 0;
      source_running[s] = 1'b0;
      delivering[s] = 1'b0;
    end
    rst_n = 1'b1;
  endtask

  // Every segment shown at a line start holds that panel line, and all of
  // them hold it from one frame. The frame parity shown is kept, 2 if none.
  task automatic check_shown();
    logic [12:0] held;
    int parity = 2;
    for (int s = 0; s < 4; s++) begin
      if (read_show[s]) begin
        held = ram_line[s][read_ram[s]];
        if (int'(held[11:0]) != int'(u_timing.line_number) || (parity != 2 && int'(held[12]) != parity)) begin
          wrong_lines++;
          errors++;
          $display("ERROR: at cycle %0d panel line %0d shows line %0d of parity %0d in segment %0d, the first segment shown holds parity %0d",
                   cycle, u_timing.line_number, held[11:0], held[12], s, parity);
        end
        if (parity == 2) parity = int'(held[12]);
      end
    end
    start_parity.push_back(parity);
  endtask

  task automatic wait_for_source(int s, int frame, int line, int phase);
    while (!(source_frame[s] == frame && source_line[s] == line && source_phase[s] == phase)) @(posedge clk);
  endtask

  // First start at or after cycle from of panel line number, or -1
  function automatic int start_after(longint from, int number);
    for (int i = 0; i < start_at.size(); i++) begin
      if (start_at[i] >= from && start_number[i] == number) return i;
    end
    return -1;
  endfunction

  // First line 0 completion of segment s at or after cycle from, or -1
  function automatic longint done_after(int s, longint from);
    foreach (first_done_at[s][i]) if (first_done_at[s][i] >= from) return first_done_at[s][i];
    return -1;
  endfunction

  // Checks that acquisition began after segment 2 completed a line 0 and
  // before segments 0, 1 and 3 completed theirs, then that the first locked
  // frame shows one frame on every port without an overflow
  task automatic expect_split_acquisition(string what, longint acquired);
    longint early;
    longint late;
    int line0;
    early = done_after(2, acquired - 100);
    late = done_after(0, acquired - 100);
    if (acquired < 0 || early < 0 || late < 0 || early >= acquired - 1 || late < acquired) begin
      errors++;
      $display("ERROR: %s: acquisition at %0d is not between the line 0 ends %0d and %0d", what, acquired, early, late);
    end
    line0 = start_after(acquired, 0);
    if (line0 < 0 || start_show[line0] == '0) begin
      errors++;
      $display("ERROR: %s: never locked", what);
    end else begin
      for (int i = line0; i < line0 + 2 * vactive && i < start_at.size(); i++) begin
        expect_equal({what, ": segments shown"}, start_show[i], 15);
      end
    end
    expect_equal({what, ": overflows"}, overflows, 0);
  endtask

  // Index of the first start of a locked frame, or -1
  function automatic int first_locked();
    for (int i = 0; i < start_at.size(); i++) begin
      if (start_number[i] == 0 && start_show[i] != '0) return i;
    end
    return -1;
  endfunction

  int first;
  longint frame_end;
  longint acquired;
  longint enabled_at;
  int enable_offsets [3] = '{1, 10, 40};
  int lead_offsets [9] = '{20, 80, 140, 200, 230, 280, 350, 420, 480};

  initial begin
    // Acquisition in the silent frame, then locked lines that start exactly
    // 3 + LOCK_DELAY clocks after the last segment completes its line
    restart();
    skew = '{0, 300, 700, 100};
    repeat (20000) @(negedge clk);
    first = first_locked();
    if (first < 0) begin
      errors++;
      $display("ERROR: never locked");
    end else begin
      for (int i = first; i < first + vactive; i++) begin
        expect_equal("line number", start_number[i], i - first);
        expect_equal("segments shown", start_show[i], 15);
      end
    end
    if (delay_seen.size() < 2 * vactive) begin
      errors++;
      $display("ERROR: only %0d locked starts", delay_seen.size());
    end
    foreach (delay_seen[i]) expect_equal("clocks from the last complete line to the start command", delay_seen[i], 11);
    expect_equal("line period", line_period, 8 * 500);
    expect_equal("overflows", overflows, 0);
    expect_equal("mode changes", mode_changes, 1);

    // Segments far ahead of a slow panel: lines exactly MIN_LINE_PERIOD apart
    restart();
    skew = '{0, 0, 0, 0};
    lock_delay = 5'd0;
    min_line_period = 12'd495;
    period = 490;
    repeat (20000) @(negedge clk);
    first = first_locked();
    if (first < 0) begin
      errors++;
      $display("ERROR: never locked at the shortest period");
    end
    for (int i = first + 1; i < first + vactive; i++) expect_equal("line spacing", start_at[i] - start_at[i - 1], 495);
    foreach (delay_seen[i]) if (delay_seen[i] < 3) expect_equal("clocks from the last complete line to the start command", delay_seen[i], 3);
    period = 500;
    min_line_period = 12'd490;

    // A segment that loses a line is shown blank for it
    restart();
    lock_delay = 5'd8;
    drop_segment = 2;
    drop_line = 4;
    repeat (20000) @(negedge clk);
    first = first_locked();
    expect_equal("segments shown for the lost line", start_show[first + 4], 4'b1011);
    expect_equal("segments shown for the next line", start_show[first + 5], 15);

    // Losing the frame's last line leaves line 0 of the next frame at the
    // head, which comes only after the source's vertical blanking
    restart();
    line_timeout = 16'd4000;
    drop_segment = 1;
    drop_line = vactive - 1;
    repeat (20000) @(negedge clk);
    first = first_locked();
    expect_equal("segments shown for the lost last line", start_show[first + vactive - 1], 4'b1101);
    expect_equal("next frame's first line", start_number[first + vactive], 0);
    expect_equal("segments shown for the next frame's first line", start_show[first + vactive], 15);
    expect_equal("time-outs with a lost last line", timeouts, 0);
    line_timeout = 16'd2000;
    drop_segment = -1;
    drop_line = -1;

    // Three lines of skew overflow the leading segments; two do not
    restart();
    skew = '{0, 1500, 0, 0};
    repeat (20000) @(negedge clk);
    if (overflows == 0) begin
      errors++;
      $display("ERROR: no overflow at three lines of skew");
    end
    restart();
    skew = '{0, 1000, 0, 0};
    repeat (20000) @(negedge clk);
    expect_equal("overflows at two lines of skew", overflows, 0);

    // The source stops: a blank line exactly LINE_TIMEOUT after the last start
    restart();
    skew = '{0, 0, 0, 0};
    stop_at = 9500;
    repeat (20000) @(negedge clk);
    expect_equal("time-outs", timeouts, 1);
    for (int i = 0; i < start_at.size(); i++) begin
      if (start_at[i] > timeout_at) begin
        expect_equal("blank line after the time-out", start_at[i] - start_at[i - 1], 2000);
        expect_equal("segments shown after the time-out", start_show[i], 0);
        break;
      end
    end
    if (!freerun_active) begin
      errors++;
      $display("ERROR: not in free-run after the time-out");
    end
    stop_at = 0;

    // Free-run on request after the frame's last line, then acquired again
    restart();
    repeat (12000) @(negedge clk);
    freerun_request = 1'b1;
    repeat (8000) @(negedge clk);
    if (!freerun_active || acquiring) begin
      errors++;
      $display("ERROR: free-run not entered on request");
    end
    freerun_request = 1'b0;
    repeat (24000) @(negedge clk);
    if (freerun_active) begin
      errors++;
      $display("ERROR: not locked again");
    end
    expect_equal("mode changes", mode_changes, 3);

    // Acquisition begins at the end of a free-run frame in the 20 clocks
    // between segment 2's completion of line 0 and the others'. Free-run
    // freed segment 2's line 0, so the frame after must be the one shown.
    // A first run finds the free-run frame's phase and the line 0 completion
    // time, and the second places the sources from them.
    vactive = 2;
    vtotal = 3;
    free_run_lines = 3;
    skew = '{20, 20, 0, 20};
    freerun_request = 1'b1;
    source_start = 20;
    restart();
    repeat (4000) @(negedge clk);
    frame_end = frame_start_at[0] + 3 * 1500;
    source_start = frame_end - 10 - (first_done_at[2][0] - 20) - 2 * 1500;
    restart();
    while (cycle < frame_end - 700) @(negedge clk);
    freerun_request = 1'b0;
    repeat (8000) @(negedge clk);
    expect_split_acquisition("acquisition after free-run", acquire_at.size() > 0 ? acquire_at[0] : -1);

    // The same after a line time-out. The sources stop in line 1 of frame 4
    // and come back at the start of frame 6, and a first run gives the time
    // of acquisition, which LINE_TIMEOUT then moves clock for clock.
    source_start = 200;
    pause_from = 200 + 4 * 1500 + 700;
    pause_to = 200 + 6 * 1500;
    restart();
    repeat (16000) @(negedge clk);
    acquired = -1;
    foreach (acquire_at[i]) if (acquired < 0 && acquire_at[i] > pause_from) acquired = acquire_at[i];
    if (acquired < 0) begin
      errors++;
      $display("ERROR: no acquisition after the time-out");
    end else begin
      line_timeout = 16'(int'(line_timeout) + int'(done_after(2, acquired - 10) + 10 - acquired));
      restart();
      repeat (18000) @(negedge clk);
      acquired = -1;
      foreach (acquire_at[i]) if (acquired < 0 && acquire_at[i] > pause_from) acquired = acquire_at[i];
      expect_equal("time-outs before acquisition", timeouts, 1);
      expect_split_acquisition("acquisition after a time-out", acquired);
    end
    line_timeout = 16'd2000;
    pause_from = 0;
    pause_to = 0;

    // With more than a line of skew in a frame of two lines, parity no
    // longer tells the segments' frames apart. Acquisition may then fail,
    // but it never shows line 0 of two frames at once.
    vactive = 1;
    vtotal = 2;
    free_run_lines = 2;
    skew = '{600, 600, 0, 600};
    freerun_request = 1'b1;
    source_start = 20;
    restart();
    repeat (3000) @(negedge clk);
    frame_end = frame_start_at[0] + 3 * 1000;
    source_start = frame_end - 10 - (first_done_at[2][0] - 20) - 2 * 1000;
    restart();
    while (cycle < frame_end - 300) @(negedge clk);
    freerun_request = 1'b0;
    repeat (8000) @(negedge clk);
    expect_equal("starts that show lines of two frames at 600 clocks of skew", wrong_lines, 0);

    // Line 0 lost in one segment while acquiring: the others' line 0 of that
    // frame can no longer be shown and must not wait for the next frame's
    vactive = 10;
    vtotal = 14;
    free_run_lines = 14;
    skew = '{0, 40, 80, 120};
    source_start = 2300;
    drop_segment = 1;
    drop_line = 0;
    drop_frame = 0;
    restart();
    repeat (16000) @(negedge clk);
    first = first_locked();
    if (first < 0) begin
      errors++;
      $display("ERROR: never locked with line 0 lost");
    end else begin
      expect_equal("frame acquired with line 0 lost", start_parity[first], 1);
      for (int i = first; i < first + vactive; i++) expect_equal("segments shown with line 0 lost", start_show[i], 15);
    end
    expect_equal("overflows with line 0 lost", overflows, 0);
    drop_segment = -1;
    drop_line = -1;
    drop_frame = -1;

    // Segment 1 disabled in line 2 of frame 3, which cuts that line, and
    // enabled again a few clocks after the header of line 3 of frame 4.
    // Line 3 is blank on its port and line 4 on is shown.
    vactive = 5;
    vtotal = 7;
    free_run_lines = 7;
    skew = '{0, 0, 0, 0};
    source_start = 20;
    foreach (enable_offsets[k]) begin
      restart();
      wait_for_source(1, 3, 2, 100);
      @(negedge clk);
      segment_enable[1] = 1'b0;
      wait_for_source(1, 4, 3, 6);
      repeat (enable_offsets[k]) @(negedge clk);
      segment_enable[1] = 1'b1;
      enabled_at = cycle;
      repeat (6000) @(negedge clk);
      first = start_after(enabled_at, 3);
      if (first < 0 || first + 6 >= start_at.size()) begin
        errors++;
        $display("ERROR: enabled %0d clocks after the header: too few lines after the enable", enable_offsets[k]);
      end else begin
        $display("enabled %0d clocks after the header: lines 3 to 4 shown %b %b", enable_offsets[k],
                 start_show[first], start_show[first + 1]);
        expect_equal("segments shown for the line whose header came before the enable", start_show[first], 4'b1101);
        for (int i = first + 1; i <= first + 6; i++) expect_equal("segments shown after the enable", start_show[i], 15);
      end
      expect_equal("overflows after the enable", overflows, 0);
    end

    // Segment 2 disabled in line 1 of frame 3 and enabled again in line 2
    // of frame 4, after that line's header, with segments 1, 2 and 3 leading
    // segment 0 by 655, 245 and 855 clocks. Lines 0 to 2 of frame 4 are
    // blank on port 2, every other line is shown at its usual time, and
    // segment 3 keeps all its lines. The panel waits for line 1 at the first
    // five offsets.
    vactive = 6;
    vtotal = 8;
    free_run_lines = 8;
    skew = '{855, 200, 610, 0};
    foreach (lead_offsets[k]) begin
      restart();
      wait_for_source(2, 3, 1, 100);
      @(negedge clk);
      segment_enable[2] = 1'b0;
      wait_for_source(2, 4, 2, lead_offsets[k]);
      @(negedge clk);
      segment_enable[2] = 1'b1;
      enabled_at = cycle;
      repeat (9000) @(negedge clk);
      first = start_after(enabled_at - 1000, 0);
      if (first < 0 || first + 2 * vactive > start_at.size()) begin
        errors++;
        $display("ERROR: enabled at phase %0d of line 2 with leading segments: too few lines after the enable", lead_offsets[k]);
      end else begin
        $display("enabled at phase %0d of line 2 with leading segments: line 1 starts %0d clocks after line 0, %0d overflows",
                 lead_offsets[k], start_at[first + 1] - start_at[first], overflows);
        for (int i = first; i < first + 2 * vactive; i++) begin
          expect_equal("segments shown with leading segments", start_show[i], (i < first + 3) ? 4'b1011 : 15);
          if (i != first && i != first + vactive && (start_at[i] - start_at[i - 1] < 490 || start_at[i] - start_at[i - 1] > 510)) begin
            errors++;
            $display("ERROR: enabled at phase %0d of line 2 with leading segments: line %0d starts %0d clocks after the one before",
                     lead_offsets[k], start_number[i], start_at[i] - start_at[i - 1]);
          end
        end
      end
      expect_equal("overflows with leading segments", overflows, 0);
    end

    // Segment 0, the slowest, enabled again 50 clocks before its header of
    // line 2 of frame 4, while segment 3 holds lines 1 to 3. Port 0 must
    // show line 2 and every line after it.
    restart();
    wait_for_source(0, 3, 1, 100);
    @(negedge clk);
    segment_enable[0] = 1'b0;
    wait_for_source(0, 4, 1, 455);
    @(negedge clk);
    segment_enable[0] = 1'b1;
    enabled_at = cycle;
    repeat (9000) @(negedge clk);
    first = start_after(enabled_at - 1000, 0);
    if (first < 0 || first + 2 * vactive > start_at.size()) begin
      errors++;
      $display("ERROR: slowest segment enabled before its header: too few lines after the enable");
    end else begin
      for (int i = first; i < first + 2 * vactive; i++)
        expect_equal("segments shown with the slowest segment enabled before its header", start_show[i],
                     (i < first + 2) ? 4'b1110 : 15);
    end
    expect_equal("overflows with the slowest segment enabled before its header", overflows, 0);

    $display("ended at cycle %0d, %0t", cycle, $time);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL");
    $finish;
  end

endmodule
