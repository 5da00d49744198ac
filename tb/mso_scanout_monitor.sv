// Scanout monitor of the mso_top testbench
`timescale 1ns/1ps
module mso_scanout_monitor (
  input logic              core_clk,
  input logic              core_rst_n,
  input logic [3:0][59:0]  so_data,
  input logic [3:0]        so_de,
  input logic [3:0]        so_ls,
  input logic [3:0]        so_fs,
  input logic [15:0]       sts_pll_trim,
  input logic              sts_freerun
);
  import mso_model_pkg::*;
  import mso_tb_pkg::*;

  localparam int MODE_SAMPLE_CLOCKS = 100;
  localparam int TRIM_SAMPLE_CLOCKS = 10;

  longint cycle;
  bit reset_seen;
  bit first_frame_seen;

  // Current line
  bit line_open;
  longint line_start_cycle;
  real line_start_time;
  int pair_count;
  int line_number;
  logic [59:0] pairs [SEGMENTS][PAIRS_PER_LINE];

  // Current and previous frame
  bit frame_open;
  int frame_mode;
  int lines_in_frame;
  longint frame_start_cycle;
  longint previous_line_cycle;
  timing_t frame_timing;
  bit frame_committed;
  int previous_mode;
  longint previous_start_cycle;
  longint previous_last_line_cycle;
  int previous_lines;
  bit previous_timed_out;
  timing_t previous_timing;
  logic [31:0] crc_observed [SEGMENTS];
  logic [31:0] crc_expected [SEGMENTS];

  // Status outputs, taken at the falling edge
  logic sampled_freerun;
  logic [15:0] sampled_trim;

  initial begin
    cycle = 0;
    reset_seen = 0;
    clear_state();
  end

  function automatic void clear_state();
    first_frame_seen = 0;
    line_open = 0;
    line_start_cycle = 0;
    line_start_time = 0.0;
    pair_count = 0;
    line_number = 0;
    frame_open = 0;
    frame_committed = 0;
    frame_mode = MODE_UNKNOWN;
    lines_in_frame = 0;
    frame_start_cycle = 0;
    previous_line_cycle = 0;
    previous_mode = MODE_UNKNOWN;
    previous_start_cycle = 0;
    previous_last_line_cycle = 0;
    previous_lines = 0;
    previous_timed_out = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      crc_observed[s] = 32'hFFFF_FFFF;
      crc_expected[s] = 32'hFFFF_FFFF;
      last_frame_crc[s] = 32'd0;
      shown_lines[s].delete();
    end
    frames_started = 0;
    first_frame_cycles = 0;
    line_starts = 0;
    locked_frames = 0;
    freerun_frames = 0;
    current_mode = MODE_FREERUN;
    current_line = 0;
    current_source_frame = -1000;
    last_line_start_ns = 0.0;
    last_frame_start_ns = 0.0;
    frame_timed_out = 0;
    last_frame_crc_valid = 0;
    timing_in_force = timing_reset_values();
    timing_shadow = timing_reset_values();
    frame_timing = timing_in_force;
    previous_timing = timing_in_force;
    commit_pending = 0;
  endfunction

  function automatic int free_run_period(timing_t values);
    return effective_line_period(values.fr_line_period);
  endfunction

  // A locked frame shows the newest source frame whose line 0 every enabled segment has sent
  function automatic int shown_source_frame(real time_ns);
    int newest;
    int frame;
    newest = -1000;
    for (int s = 0; s < SEGMENTS; s++)
      if (segment_enabled_at(s, time_ns, 0.0) == 1) begin
        frame = newest_frame_started(s, time_ns);
        if (frame > newest)
          newest = frame;
      end
    return newest;
  endfunction

  function automatic void check_frame_gap();
    longint gap;
    longint expected;
    longint silent;
    int period;
    if (previous_mode == MODE_UNKNOWN)
      return;
    gap = frame_start_cycle - previous_start_cycle;
    period = free_run_period(previous_timing);
    if (previous_mode == MODE_FREERUN && frame_mode == MODE_FREERUN) begin
      // An acquisition that gives up after one silent free-run frame and
      // LINE_TIMEOUT more runs another free-run frame
      expected = longint'(previous_timing.fr_frame_lines) * period;
      silent = expected + previous_timing.line_timeout;
      if (gap >= expected + silent && gap <= expected + silent + 2)
        $display("NOTE: acquisition gave up after %0d clocks", gap - expected);
      else if (gap != expected)
        fail($sformatf("free-run frame lasted %0d clocks, expected %0d", gap, expected));
    end else if (previous_mode == MODE_FREERUN && frame_mode == MODE_LOCKED) begin
      // Acquisition waits for one silent free-run frame and LINE_TIMEOUT more
      expected = longint'(previous_timing.fr_frame_lines) * period;
      silent = expected + previous_timing.line_timeout;
      if (gap < expected || gap > expected + silent + 2)
        fail($sformatf("locked frame started %0d clocks after the free-run frame, outside %0d to %0d",
                       gap, expected, expected + silent));
    end else if (previous_mode == MODE_LOCKED && frame_mode == MODE_FREERUN) begin
      gap = frame_start_cycle - previous_last_line_cycle;
      expected = longint'(1 + previous_timing.fr_frame_lines - previous_timing.vactive) * period;
      $display("NOTE: free-run frame starts %0d clocks after the last locked line (%0d for blanking after a full line period)",
               gap, expected);
      if (previous_lines == previous_timing.vactive && (previous_timed_out || gap < previous_timing.line_timeout))
        if (gap < expected - 2 || gap > expected + 2)
          fail($sformatf("free-run blanking after locked frame lasted %0d clocks from the last line start, expected %0d",
                         gap, expected));
    end else if (previous_timed_out) begin
      // A frame that timed out ends with the free-run blanking, and the panel
      // may acquire the source at its end
      gap = frame_start_cycle - previous_last_line_cycle;
      expected = longint'(1 + previous_timing.fr_frame_lines - previous_timing.vactive) * period;
      silent = longint'(previous_timing.fr_frame_lines) * period + previous_timing.line_timeout;
      $display("NOTE: locked frame starts %0d clocks after the last line of a frame that timed out", gap);
      if (gap < expected || gap > expected + silent + 2)
        fail($sformatf("locked frame started %0d clocks after the last line of a timed-out frame, outside %0d to %0d",
                       gap, expected, expected + silent));
    end else begin
      // Waiting for line 0, the time-out counts from the end of a free-run
      // vertical blanking timed from the last line start
      gap = frame_start_cycle - previous_last_line_cycle;
      expected = longint'(1 + previous_timing.fr_frame_lines - previous_timing.vactive) * period;
      if (gap > expected + previous_timing.line_timeout + 2)
        fail($sformatf("locked frame started %0d clocks after the last line, beyond the free-run blanking and LINE_TIMEOUT",
                       gap));
    end
  endfunction

  function automatic void frame_end();
    longint clocks;
    int rate;
    if (frame_open) begin
      if (lines_in_frame != frame_timing.vactive)
        fail($sformatf("frame had %0d lines, VACTIVE is %0d", lines_in_frame, frame_timing.vactive));
      for (int s = 0; s < SEGMENTS; s++) begin
        if (crc_observed[s] !== crc_expected[s])
          fail($sformatf("port %0d frame CRC %08h differs from the model's %08h", s, crc_observed[s], crc_expected[s]));
        last_frame_crc[s] = crc_expected[s];
      end
      last_frame_crc_valid = 1;
      if (frame_mode == MODE_LOCKED && previous_mode == MODE_LOCKED && !frame_timed_out && !frame_committed
          && lines_in_frame == frame_timing.vactive && lines_in_frame >= 2) begin
        clocks = previous_line_cycle - frame_start_cycle;
        rate = int'((longint'(lines_in_frame - 1) * PAIRS_PER_LINE * 1000 * 1000) / clocks);
        if (steady_rate_frames == 0 || rate < steady_rate_milli)
          steady_rate_milli = rate;
        steady_rate_frames++;
      end
      previous_mode = frame_mode;
      previous_start_cycle = frame_start_cycle;
      previous_last_line_cycle = previous_line_cycle;
      previous_lines = lines_in_frame;
      previous_timed_out = frame_timed_out;
      previous_timing = frame_timing;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      crc_observed[s] = 32'hFFFF_FFFF;
      crc_expected[s] = 32'hFFFF_FFFF;
    end
  endfunction

  function automatic void frame_begin();
    frame_committed = 0;
    if (commit_pending && commit_time_ns < $realtime - 50.0 * core_period_ns) begin
      timing_in_force = timing_shadow;
      commit_pending = 0;
      frame_committed = 1;
    end
    frame_timing = timing_in_force;
    frame_open = 1;
    frame_mode = MODE_UNKNOWN;
    frame_timed_out = 0;
    lines_in_frame = 0;
    line_number = 0;
    frame_start_cycle = cycle;
    frames_started++;
    last_frame_start_ns = $realtime;
    if (!first_frame_seen) begin
      first_frame_seen = 1;
      first_frame_cycles = cycle;
      $display("NOTE: first frame start %0d clocks after core reset", cycle);
      if (cycle < 2998 || cycle > 3012)
        fail($sformatf("first frame start %0d clocks after reset, the specification gives 3000", cycle));
    end
  endfunction

  function automatic void line_start(bit frame_strobe);
    longint interval;
    if (line_open) begin
      fail($sformatf("line strobe after only %0d pairs of the previous line", pair_count));
      line_open = 0;
      lines_in_frame++;
    end
    interval = cycle - previous_line_cycle;
    if (frame_strobe) begin
      frame_end();
      frame_begin();
    end else if (!frame_open) begin
      fail("line strobe before any frame strobe");
      return;
    end else begin
      line_number++;
      if (line_number >= frame_timing.vactive)
        fail($sformatf("line strobe %0d in a frame of VACTIVE %0d", line_number, frame_timing.vactive));
      if (frame_mode == MODE_FREERUN || frame_timed_out) begin
        if (interval != free_run_period(frame_timing))
          fail($sformatf("free-run line period %0d clocks, expected %0d", interval, free_run_period(frame_timing)));
      end else if (frame_mode == MODE_LOCKED) begin
        if (interval >= frame_timing.line_timeout) begin
          if (interval > frame_timing.line_timeout + 2)
            fail($sformatf("line started %0d clocks after the previous one, past LINE_TIMEOUT %0d",
                           interval, frame_timing.line_timeout));
          frame_timed_out = 1;
          timeouts_seen++;
          $display("NOTE: line timeout at line %0d after %0d clocks", line_number, interval);
        end else if (interval < effective_line_period(frame_timing.min_line_period)) begin
          fail($sformatf("locked line period %0d clocks, below MIN_LINE_PERIOD", interval));
        end
      end
    end
    previous_line_cycle = cycle;
    line_open = 1;
    line_start_cycle = cycle;
    line_start_time = $realtime;
    pair_count = 0;
    line_starts++;
    current_line = line_number;
    last_line_start_ns = $realtime;
  endfunction

  function automatic void decide_frame_mode();
    frame_mode = sampled_freerun ? MODE_FREERUN : MODE_LOCKED;
    current_mode = frame_mode;
    if (frame_mode == MODE_LOCKED) begin
      current_source_frame = shown_source_frame(line_start_time);
      locked_frames++;
    end else begin
      freerun_frames++;
    end
    check_frame_gap();
  endfunction

  function automatic bit shows_source_line(int segment, int frame, int line);
    for (int k = 0; k < PAIRS_PER_LINE; k++)
      if (pairs[segment][k] !== expected_pair(LINE_SOURCE, frame, segment, line, k))
        return 0;
    return 1;
  endfunction

  // What a port showed for a locked line, against the source line
  function automatic void record_shown_line(int segment, bit blank, bit source_shown);
    shown_line_t shown;
    logic [59:0] expected;
    shown.outcome = SHOWN_SOURCE;
    shown.even_wrong = 0;
    shown.odd_wrong = 0;
    shown.source_line = -1;
    shown.frame_offset = 0;
    shown.start_cycle = line_start_cycle;
    shown.start_ns = line_start_time;
    if (blank) begin
      shown.outcome = SHOWN_BLANK;
    end else if (!source_shown) begin
      for (int k = 0; k < PAIRS_PER_LINE; k++) begin
        expected = expected_pair(LINE_SOURCE, current_source_frame, segment, line_number, k);
        if (pairs[segment][k][29:0] !== expected[29:0])
          shown.even_wrong++;
        if (pairs[segment][k][59:30] !== expected[59:30])
          shown.odd_wrong++;
      end
      if (shown.even_wrong + shown.odd_wrong > 0)
        shown.outcome = SHOWN_OTHER;
    end

    // A neighbouring line of the frame, or the same line of the frame before or after, in its place
    if (shown.outcome == SHOWN_OTHER)
      for (int line = line_number - 2; line <= line_number + 2 && shown.source_line < 0; line++)
        if (line >= 0 && line < source_vactive && line != line_number
            && shows_source_line(segment, current_source_frame, line))
          shown.source_line = line;
    for (int offset = -1; offset <= 1 && shown.outcome == SHOWN_OTHER && shown.source_line < 0; offset += 2)
      if (shows_source_line(segment, current_source_frame + offset, line_number)) begin
        shown.source_line = line_number;
        shown.frame_offset = offset;
      end
    shown_lines[segment][line_key(current_source_frame, line_number)] = shown;
  endfunction

  // One segment's line against what the model allows
  function automatic void check_segment_line(int segment, line_kind_t kind, int expectation);
    bit blank;
    int mismatch;
    logic [59:0] expected;
    line_kind_t chosen;
    blank = 1;
    mismatch = -1;
    for (int k = 0; k < PAIRS_PER_LINE; k++) begin
      if (pairs[segment][k] !== 60'd0)
        blank = 0;
      expected = expected_pair(kind, current_source_frame, segment, line_number, k);
      if (mismatch < 0 && pairs[segment][k] !== expected)
        mismatch = k;
    end
    chosen = kind;
    if (kind == LINE_BLANK) begin
      if (!blank)
        fail($sformatf("port %0d line %0d: expected a blank line", segment, line_number));
    end else if (mismatch >= 0 && blank && expectation == EXPECT_EITHER) begin
      chosen = LINE_BLANK;
    end else if (mismatch >= 0 && blank && kind == LINE_SOURCE) begin
      chosen = LINE_BLANK;
      unexpected_blanks[segment]++;
      if (!overflow_expected)
        fail($sformatf("port %0d line %0d of source frame %0d is blank", segment, line_number, current_source_frame));
    end else if (mismatch >= 0) begin
      fail($sformatf("port %0d line %0d pair %0d is %015h, expected %015h (%s)", segment, line_number, mismatch,
                     pairs[segment][mismatch], expected_pair(kind, current_source_frame, segment, line_number, mismatch),
                     (kind == LINE_SOURCE) ? $sformatf("source frame %0d", current_source_frame) : "free-run pattern"));
    end
    if (kind == LINE_PATTERN && expectation == EXPECT_EITHER) begin
      if (chosen == LINE_BLANK)
        disabled_freerun_blank++;
      else
        disabled_freerun_pattern++;
    end
    for (int k = 0; k < PAIRS_PER_LINE; k++)
      crc_expected[segment] = crc32_pair(crc_expected[segment],
                                         expected_pair(chosen, current_source_frame, segment, line_number, k));
    if (kind != LINE_PATTERN && !frame_timed_out)
      record_shown_line(segment, blank, kind == LINE_SOURCE && mismatch < 0);
  endfunction

  function automatic void line_end();
    int expectation;
    int enabled;
    real latest_end;
    line_record_t record;
    line_open = 0;
    lines_in_frame++;
    if (pair_count != PAIRS_PER_LINE)
      return;
    latest_end = -1.0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (frame_mode == MODE_FREERUN) begin
        // Free-run timing in the interface document has no rule for a disabled segment
        enabled = segment_enabled_at(s, line_start_time, 300.0);
        check_segment_line(s, LINE_PATTERN, (enabled == 1) ? EXPECT_SOURCE : EXPECT_EITHER);
      end else if (frame_timed_out) begin
        check_segment_line(s, LINE_BLANK, EXPECT_BLANK);
      end else begin
        enabled = segment_enabled_at(s, line_start_time, 300.0);
        if (enabled == 0)
          expectation = EXPECT_BLANK;
        else if (enabled == 2)
          expectation = EXPECT_EITHER;
        else
          expectation = line_expectation(s, current_source_frame, line_number);
        if (expectation == EXPECT_BLANK)
          check_segment_line(s, LINE_BLANK, expectation);
        else
          check_segment_line(s, LINE_SOURCE, expectation);
        if (expectation == EXPECT_SOURCE) begin
          record = line_log[s][line_key(current_source_frame, line_number)];
          if (record.end_time > latest_end)
            latest_end = record.end_time;
        end
      end
    end
    if (latest_end > 0.0) begin
      if (line_start_time < latest_end)
        fail($sformatf("line %0d started %0.1f ns before its last segment had been sent", line_number,
                       latest_end - line_start_time));
      offset_sum_ns += line_start_time - latest_end;
      offset_count++;
      if (verbose)
        $display("NOTE: source frame %0d line %0d starts %0.2f clocks after its last segment's data", current_source_frame,
                 line_number, (line_start_time - latest_end) / core_period_ns);
    end
  endfunction

  always @(negedge core_clk) begin
    sampled_freerun <= sts_freerun;
    sampled_trim <= sts_pll_trim;
  end

  // Scanout outputs change only on the falling edge, so what the rising edge
  // sees must still stand when the next falling edge comes. The falling edge
  // reads the outputs before its own updates land.
  logic [3:0][59:0] data_at_rise;
  logic [11:0] strobes_at_rise;
  bit rise_seen;

  initial
    rise_seen = 0;

  always @(posedge core_clk) begin
    data_at_rise = so_data;
    strobes_at_rise = {so_de, so_ls, so_fs};
    rise_seen = 1;
  end

  always @(negedge core_clk)
    if (rise_seen && core_rst_n && reset_seen && (so_data != data_at_rise || {so_de, so_ls, so_fs} != strobes_at_rise))
      fail("a scanout output changed between the rising and the falling edge");

  // Outputs count only once reset has acted
  always @(negedge core_rst_n) begin
    reset_seen = 1;
    cycle = 0;
    clear_state();
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && !reset_seen) begin
      reset_seen = 1;
      cycle = 0;
      clear_state();
    end else if (!core_rst_n) begin
      cycle = 0;
    end else if (reset_seen) begin
      cycle++;

      // Known values, ports in step
      if ($isunknown({so_data, so_de, so_ls, so_fs}))
        fail("scanout output unknown after reset");
      for (int p = 1; p < SEGMENTS; p++)
        if (so_de[p] != so_de[0] || so_ls[p] != so_ls[0] || so_fs[p] != so_fs[0])
          fail($sformatf("port %0d strobes differ from port 0", p));
      for (int p = 0; p < SEGMENTS; p++)
        if (!so_de[p] && so_data[p] != 60'd0)
          fail($sformatf("port %0d data %015h while so_de is low", p, so_data[p]));
      if (so_fs[0] && !so_ls[0])
        fail("so_fs without so_ls");

      if (so_ls[0])
        line_start(so_fs[0]);

      // Pairs
      if (so_de[0]) begin
        if (!line_open) begin
          fail("so_de high outside a line");
        end else begin
          if (pair_count == 0) begin
            if (cycle - line_start_cycle > worst_latency)
              worst_latency = int'(cycle - line_start_cycle);
            if (cycle - line_start_cycle != LINE_START_LATENCY)
              fail($sformatf("first pair %0d clocks after the line strobe", cycle - line_start_cycle));
          end
          if (pair_count < PAIRS_PER_LINE)
            for (int p = 0; p < SEGMENTS; p++) begin
              pairs[p][pair_count] = so_data[p];
              crc_observed[p] = crc32_pair(crc_observed[p], so_data[p]);
            end
          else
            fail("more than 480 pairs in a line");
          pair_count++;
        end
      end else if (line_open) begin
        if (pair_count > 0) begin
          if (pair_count != PAIRS_PER_LINE)
            fail($sformatf("so_de fell after %0d pairs", pair_count));
          line_end();
        end else if (cycle - line_start_cycle >= LINE_START_LATENCY) begin
          fail("no pair 7 clocks after the line strobe");
          line_end();
        end
      end

      // Frame mode and status outputs
      if (line_open && cycle - line_start_cycle == MODE_SAMPLE_CLOCKS) begin
        if (line_number == 0)
          decide_frame_mode();
        else if (sampled_freerun !== (frame_mode == MODE_FREERUN || frame_timed_out))
          fail($sformatf("sts_freerun %0d on line %0d of a frame in mode %0d", sampled_freerun, line_number, frame_mode));
      end
      if (line_open && cycle - line_start_cycle == TRIM_SAMPLE_CLOCKS && trim_check_enabled)
        if (sampled_trim !== 16'(timing_in_force.pll_trim))
          fail($sformatf("sts_pll_trim %04h, expected %04h", sampled_trim, 16'(timing_in_force.pll_trim)));
    end
  end

endmodule
