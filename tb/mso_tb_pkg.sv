// Shared state of the mso_top testbench
`timescale 1ns/1ps
package mso_tb_pkg;
  import mso_model_pkg::*;

  localparam int VBLANK_LINES = 3;
  localparam int BE_POSITION = 10;
  localparam int MSA_POSITION = 11;
  localparam int UNUSED_K_POSITION = 5;
  localparam int SDP_POSITION = 40;
  localparam int SDP_SPACING = 21;
  localparam int SDP_COUNT = 4;
  // Transfer units of 60 data symbols carry one pair a lane clock
  localparam int FULL_RATE_UNIT_DATA = 60;
  localparam int FULL_RATE_SYMBOLS = (BYTES_PER_LANE / FULL_RATE_UNIT_DATA - 1) * TRANSFER_UNIT + FULL_RATE_UNIT_DATA;
  // Every byte of Nvid and of Mvid is nonzero
  localparam int NVID = 24'hC35A27;
  localparam int HTOTAL = 1000;
  localparam int WANDER_CLOCKS = 1500;
  localparam real SCAN_PERIOD_NS = 40.0;

  // Line outcomes at the scanout
  localparam int EXPECT_SOURCE = 0;
  localparam int EXPECT_BLANK = 1;
  localparam int EXPECT_EITHER = 2;

  // Symbol events carried beside each transmitted symbol
  localparam int EVENT_NONE = 0;
  localparam int EVENT_LINE_START = 1;
  localparam int EVENT_LINE_END = 2;
  localparam int EVENT_SCRAMBLER_RESET = 3;

  typedef enum int {
    INJECT_CODE_ERROR,
    INJECT_DISPARITY_ERROR,
    INJECT_DROP_CONTROL,
    INJECT_DENSE_LINE,
    INJECT_NO_VIDEO,
    INJECT_FULL_RATE_LINE,
    INJECT_LATE_ACTIVE,
    INJECT_NO_SR,
    INJECT_EXTRA_BE,
    INJECT_FALSE_BS,
    INJECT_DATA_SYMBOL,
    INJECT_LATE_BS
  } inject_kind_t;

  typedef struct {
    int frame;
    int vline;
    int position;
    int lane;
    inject_kind_t kind;
  } injection_t;

  typedef struct {
    real start_time;
    real end_time;
    int end_lanes;
    bit damaged;
    bit uncertain;
  } line_record_t;

  typedef struct {
    real time_ns;
    real lane0_time_ns;
    int lanes;
  } frame_record_t;

  // What a port showed for a line of a locked frame
  localparam int SHOWN_SOURCE = 0;
  localparam int SHOWN_BLANK = 1;
  localparam int SHOWN_OTHER = 2;

  typedef struct {
    int outcome;
    int even_wrong;
    int odd_wrong;
    int source_line;
    int frame_offset;
    longint start_cycle;
    real start_ns;
  } shown_line_t;

  // Source settings, fixed before the sources start
  real lane_period_ns [SEGMENTS];
  real lane0_phase_ns [SEGMENTS];
  real lane1_phase_ns [SEGMENTS];
  real lane1_wander_ns [SEGMENTS];
  real spread_fraction [SEGMENTS];
  real spread_khz [SEGMENTS];
  real spread_phase [SEGMENTS];
  int lane1_skew [SEGMENTS];
  real segment_lead_ns [SEGMENTS];
  real line_period_ns;
  real source_origin_ns;
  int source_vactive;
  int source_vblank = VBLANK_LINES;
  int msa_vline = 0;
  int mvid [SEGMENTS];
  bit sources_configured;
  // Lane processes under way, none once stopped sources have halted
  int lanes_running;
  bit link_quiet [2];
  bit parity_at_active;

  // Changes made while running, and lines that a port may show blank or as sent
  injection_t injections [SEGMENTS][$];
  bit either_lines [SEGMENTS][int];
  real source_stop_ns [SEGMENTS];

  // What the sources sent
  line_record_t line_log [SEGMENTS][int];
  frame_record_t scrambler_reset_log [SEGMENTS][int];
  int msa_mvid [SEGMENTS][int];
  int line_symbols_least [SEGMENTS];
  int line_symbols_most [SEGMENTS];
  int code_errors_sent [SEGMENTS][2];
  int disparity_errors_sent [SEGMENTS][2];
  int extra_be_sent [SEGMENTS];

  // Reset and enable history
  real link_reset_assert [2][$];
  real link_reset_release [2][$];
  real core_reset_assert [$];
  real core_reset_release [$];
  real enable_change_ns [SEGMENTS][$];
  bit enable_value [SEGMENTS][$];

  // Timing registers as the bench wrote them
  typedef struct {
    int vactive;
    int fr_frame_lines;
    int fr_line_period;
    int lock_delay;
    int min_line_period;
    int line_timeout;
    int pll_trim;
  } timing_t;

  timing_t timing_shadow;
  timing_t timing_in_force;
  bit commit_pending;
  real commit_time_ns;

  // What the scanout monitor has seen since the last core reset
  localparam int MODE_UNKNOWN = 0;
  localparam int MODE_LOCKED = 1;
  localparam int MODE_FREERUN = 2;

  int frames_started;
  int line_starts;
  int locked_frames;
  int freerun_frames;
  int current_mode;
  int current_line;
  int current_source_frame;
  real last_line_start_ns;
  real last_frame_start_ns;
  bit frame_timed_out;
  longint first_frame_cycles;
  int timeouts_seen;
  bit last_frame_crc_valid;
  logic [31:0] last_frame_crc [SEGMENTS];
  int unexpected_blanks [SEGMENTS];
  shown_line_t shown_lines [SEGMENTS][int];
  int disabled_freerun_blank;
  int disabled_freerun_pattern;
  bit overflow_expected;
  bit trim_check_enabled;
  bit verbose;
  int steady_rate_milli;
  int steady_rate_frames;
  int worst_latency;
  real offset_sum_ns;
  int offset_count;

  function automatic timing_t timing_reset_values();
    timing_t values;
    values.vactive = 2160;
    values.fr_frame_lines = 2166;
    values.fr_line_period = 500;
    values.lock_delay = 8;
    values.min_line_period = 490;
    values.line_timeout = 4000;
    values.pll_trim = 32'h8000;
    return values;
  endfunction

  // Clock edges and status changes seen at the pins, counted in core clocks
  real core_period_ns;
  longint irq_rises [$];
  longint irq_falls [$];
  longint frame_strobe_cycles [$];
  longint line_strobe_cycles [$];
  longint trim_change_cycles [$];
  logic [15:0] trim_change_values [$];
  bit lock_changed;
  logic [3:0] locked_watch_mask;
  logic [3:0] locked_watch_value;

  // 8b/10b codes by control flag, running disparity and value, as the model
  // gives them, built once so that the sources look them up for each symbol
  logic [10:0] code_table [2][2][256];
  bit code_table_built;

  function automatic void build_code_table();
    if (code_table_built)
      return;
    for (int c = 0; c < 2; c++)
      for (int d = 0; d < 2; d++)
        for (int v = 0; v < 256; v++)
          code_table[c][d][v] = encode_8b10b(8'(v), c[0], d[0]);
    code_table_built = 1;
  endfunction

  // Core clock count of a time, edge k rising at k + 1/2 periods
  function automatic longint cycle_at(real time_ns);
    return longint'($rtoi((time_ns - 0.5 * core_period_ns + 0.01) / core_period_ns));
  endfunction

  // Failures
  int error_count;
  int error_limit = 12;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int line_key(int frame, int line);
    return frame * 4096 + line;
  endfunction

  function automatic int vtotal();
    return source_vactive + source_vblank;
  endfunction

  function automatic real symbol_period_ns(int segment);
    return lane_period_ns[segment] / 4.0;
  endfunction

  // Lane symbols in a line period, on average over the spread
  function automatic real symbols_per_line(int segment);
    return line_period_ns / symbol_period_ns(segment) * (1.0 - 0.5 * spread_fraction[segment]);
  endfunction

  // Triangular down-spread
  // A spread lane clock runs at the nominal rate at the top of the triangle
  // and at (1 - spread) of it at the bottom. Its phase is kept as clock time,
  // the time at which an unspread clock would reach the same phase, so that
  // edges and symbols are placed in clock time as without spread.
  function automatic real triangle_integral(real cycles);
    real whole;
    real part;
    whole = $floor(cycles);
    part = cycles - whole;
    return 0.5 * whole + ((part < 0.5) ? part * part : 2.0 * part - part * part - 0.5);
  endfunction

  function automatic real triangle(real cycles);
    real part;
    part = cycles - $floor(cycles);
    return (part < 0.5) ? 2.0 * part : 2.0 - 2.0 * part;
  endfunction

  function automatic real clock_time_ns(int segment, real time_ns);
    real rate;
    if (spread_fraction[segment] == 0.0)
      return time_ns;
    rate = spread_khz[segment] * 1.0e-6;
    return time_ns - spread_fraction[segment] / rate
                     * (triangle_integral(rate * time_ns + spread_phase[segment])
                        - triangle_integral(spread_phase[segment]));
  endfunction

  // Newton steps on clock time, whose slope stays within the spread of 1
  function automatic real edge_time_ns(int segment, real clock_ns);
    real time_ns;
    real error;
    real rate;
    if (spread_fraction[segment] == 0.0)
      return clock_ns;
    rate = spread_khz[segment] * 1.0e-6;
    time_ns = clock_ns / (1.0 - 0.5 * spread_fraction[segment]);
    for (int i = 0; i < 20; i++) begin
      error = clock_time_ns(segment, time_ns) - clock_ns;
      time_ns -= error / (1.0 - spread_fraction[segment] * triangle(rate * time_ns + spread_phase[segment]));
      if (error < 1.0e-6 && error > -1.0e-6)
        break;
    end
    return time_ns;
  endfunction

  // Mvid that a source with this segment's link clock would send
  function automatic int source_mvid(int segment);
    return int'(real'(NVID) * real'(HTOTAL) / symbols_per_line(segment) + 0.5);
  endfunction

  // Start of active line 0 of a frame on a segment, at the pins
  function automatic real line_start_ns(int segment, int frame, int line);
    return source_origin_ns - segment_lead_ns[segment] + real'(frame * vtotal() + source_vblank + line) * line_period_ns;
  endfunction

  function automatic void clear_logs();
    for (int s = 0; s < SEGMENTS; s++) begin
      injections[s].delete();
      either_lines[s].delete();
      line_log[s].delete();
      scrambler_reset_log[s].delete();
      msa_mvid[s].delete();
      enable_change_ns[s].delete();
      enable_value[s].delete();
      source_stop_ns[s] = 0.0;
      extra_be_sent[s] = 0;
      line_symbols_least[s] = 0;
      line_symbols_most[s] = 0;
      for (int l = 0; l < 2; l++) begin
        code_errors_sent[s][l] = 0;
        disparity_errors_sent[s][l] = 0;
      end
    end
    for (int l = 0; l < 2; l++) begin
      link_reset_assert[l].delete();
      link_reset_release[l].delete();
    end
    core_reset_assert.delete();
    core_reset_release.delete();
  endfunction

  // Does a reset interval of the list meet the window
  function automatic bit reset_meets(ref real asserted [$], ref real released [$], input real from_ns, input real to_ns);
    real release_ns;
    for (int i = 0; i < asserted.size(); i++) begin
      release_ns = (i < released.size()) ? released[i] : 1.0e18;
      if (asserted[i] <= to_ns && release_ns >= from_ns)
        return 1;
    end
    return 0;
  endfunction

  // 1 enabled, 0 disabled, 2 changed too close to the time
  function automatic int segment_enabled_at(int segment, real time_ns, real margin_ns);
    int state;
    state = 1;
    for (int i = 0; i < enable_change_ns[segment].size(); i++) begin
      if (enable_change_ns[segment][i] > time_ns + margin_ns)
        break;
      if (enable_change_ns[segment][i] > time_ns - margin_ns)
        return 2;
      state = int'(enable_value[segment][i]);
    end
    return state;
  endfunction

  // What the scanout must show for a line of a locked frame
  function automatic int line_expectation(int segment, int frame, int line);
    line_record_t record;
    frame_record_t sync;
    int link;
    real from_ns;
    real to_ns;
    if (!line_log[segment].exists(line_key(frame, line)))
      return EXPECT_BLANK;
    record = line_log[segment][line_key(frame, line)];
    if (either_lines[segment].exists(line_key(frame, line)))
      return EXPECT_EITHER;
    if (record.end_lanes != 3 || record.damaged)
      return EXPECT_BLANK;
    if (!scrambler_reset_log[segment].exists(frame))
      return EXPECT_BLANK;
    sync = scrambler_reset_log[segment][frame];
    if (sync.lanes != 3)
      return EXPECT_BLANK;
    link = segment / 2;
    from_ns = sync.time_ns - 400.0;
    to_ns = record.end_time + 300.0;
    if (reset_meets(link_reset_assert[link], link_reset_release[link], from_ns, to_ns))
      return EXPECT_BLANK;
    if (reset_meets(core_reset_assert, core_reset_release, record.start_time - 100.0, to_ns))
      return EXPECT_BLANK;
    if (reset_meets(link_reset_assert[link], link_reset_release[link], from_ns - 1500.0, to_ns + 1500.0))
      return EXPECT_EITHER;
    if (record.uncertain)
      return EXPECT_EITHER;
    return EXPECT_SOURCE;
  endfunction

  // Is a whole frame of a segment delivered, for the segment CRC
  function automatic bit frame_delivered(int segment, int frame);
    for (int line = 0; line < source_vactive; line++)
      if (line_expectation(segment, frame, line) != EXPECT_SOURCE)
        return 0;
    return 1;
  endfunction

  // Mvid of the newest attributes sent before a time
  function automatic int mvid_sent_before(int segment, real time_ns);
    int value;
    int frame;
    value = -1;
    if (msa_mvid[segment].first(frame))
      do begin
        if (scrambler_reset_log[segment].exists(frame) && scrambler_reset_log[segment][frame].time_ns < time_ns)
          value = msa_mvid[segment][frame];
      end while (msa_mvid[segment].next(frame));
    return value;
  endfunction

  // Newest frame whose line 0 has ended on every lane of the segment before a time
  function automatic int newest_frame_started(int segment, real time_ns);
    int newest;
    int key;
    newest = -1000;
    if (line_log[segment].first(key))
      do begin
        if (key % 4096 == 0 && line_log[segment][key].end_lanes == 3 && line_log[segment][key].end_time < time_ns)
          if (key / 4096 > newest)
            newest = key / 4096;
      end while (line_log[segment].next(key));
    return newest;
  endfunction

endpackage
