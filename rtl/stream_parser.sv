// Framing and fill removal for the two deskewed lanes of a segment. Lane 0's
// control symbols step one state machine through the four symbols of a word
// in one clock (line period, VB-ID, main stream attributes, BE and the fill of
// each transfer unit), and its verdict applies to both lanes. The next stage
// holds each line to its 1,800 bytes and packs the kept bytes of each lane to
// the low byte positions. The line period is tracked to the symbol from one BS
// to the next, and a BS more than 2 clocks late (4 after a miss) counts as a
// missed line period.
module stream_parser (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          aligned,
  input  logic [39:0]                   lane0_symbols,
  input  logic [39:0]                   lane1_symbols,
  input  logic                          lane1_in_step,

  // Active bytes, the earliest in bits 7:0
  output logic [2:0]                    byte_count,
  output logic [31:0]                   lane0_bytes,
  output logic [31:0]                   lane1_bytes,

  // Line header, ahead of the bytes of the same clock
  output logic                          line_start,
  output logic [mso_pkg::LINE_BITS-1:0] line_number,
  output logic                          frame_parity,

  // End of the line before a counted line start, beside the bytes of the
  // same clock
  output logic                          line_end,
  output logic [mso_pkg::LINE_BITS-1:0] end_number,
  output logic                          end_parity,

  // Attributes and framing
  output logic                          msa_valid,
  output logic                          msa_update,
  output logic [23:0]                   mvid,
  output logic [23:0]                   nvid,
  output logic [15:0]                   htotal,
  output logic [15:0]                   vtotal,
  output logic [15:0]                   hactive,
  output logic [15:0]                   vactive,
  output logic                          framing_locked
);

  localparam int LINE_BYTES = mso_pkg::PAIRS_PER_LINE * mso_pkg::PIXEL_BITS / 8;
  localparam int ATTRIBUTE_BYTES = 14;
  localparam logic [11:0] PERIOD_LIMIT = 12'hFFF;
  localparam logic signed [12:0] EARLY_LIMIT = 13'sd8;

  typedef enum logic [1:0] {
    NUMBER_HOLD,
    NUMBER_NEXT,
    NUMBER_FIRST
  } number_step_t;

  // Classified symbols
  logic [3:0]  is_start;
  logic [3:0]  is_sr;
  logic [3:0]  is_be;
  logic [3:0]  is_fs;
  logic [3:0]  is_fe;
  logic [3:0]  is_ss;
  logic [3:0]  is_se;
  logic [3:0]  is_data;
  logic [3:0]  is_clean;
  logic [3:0]  vbid_active;
  logic [3:0]  vbid_blank;
  logic [3:0]  vbid_parity;
  logic [31:0] lane0_word;
  logic [31:0] lane1_word;
  logic        aligned_word;
  logic        lane1_step_word;

  // Line state
  logic [1:0]                    header_position;
  logic [1:0]                    header_position_next;
  logic                          line_open;
  logic                          line_open_next;
  logic                          active;
  logic                          active_next;
  logic                          in_fill;
  logic                          in_fill_next;
  logic                          parity;
  logic                          parity_next;
  logic [mso_pkg::LINE_BITS-1:0] line_count;
  logic                          count_valid;
  logic                          count_valid_next;
  logic                          line_blank;
  logic                          line_blank_next;
  logic                          vbid_damaged;
  logic                          vbid_damaged_next;
  logic                          lane0_seeded;
  logic                          lane0_seeded_next;
  logic                          descrambled;
  number_step_t                  number_step;
  logic                          line_ending_next;
  logic                          line_ending;
  logic                          line_headed;
  logic                          line_headed_next;
  logic                          end_marked;
  logic                          end_marked_next;
  logic                          active_parity;
  logic                          active_parity_next;
  logic                          active_seen;
  logic                          active_seen_next;

  // Attribute state
  logic                          ss_seen;
  logic                          ss_seen_next;
  logic                          attribute_open;
  logic                          attribute_open_next;
  logic [3:0]                    attribute_count;
  logic [3:0]                    attribute_count_next;
  logic [1:0]                    attribute_offset;
  logic [1:0]                    attribute_offset_next;
  logic [ATTRIBUTE_BYTES-1:0]    attribute_write;
  logic [ATTRIBUTE_BYTES-1:0]    attribute_load;
  logic                          attribute_done;
  logic                          attribute_written;
  logic                          attribute_commit;
  logic [7:0]                    attribute_lane [4];
  logic [7:0]                    attribute_buffer [ATTRIBUTE_BYTES];
  logic                          attribute_clk;

  // Line period
  logic                          framed;
  logic                          start_word;
  logic                          false_start;
  logic                          window_start;
  logic                          take;
  logic [3:0]                    line_starts;
  logic [1:0]                    start_index;
  logic                          late_window;
  logic                          miss_due;
  logic [11:0]                   since_start;
  logic                          start_seen;
  logic                          measure_pending;
  logic                          measure_on_time;
  logic [13:0]                   measured;
  logic [13:0]                   last_measured;
  logic                          last_valid;
  logic signed [14:0]            measure_difference;
  logic                          period_valid;
  logic                          armed;
  logic [13:0]                   period;
  logic [1:0]                    phase;
  logic [1:0]                    previous_index;
  logic signed [12:0]            countdown;
  logic                          on_time;
  logic                          missed;
  logic                          previous_on_time;
  logic                          previous_missed;
  logic                          candidate_valid;
  logic [3:0]                    candidate_wait;
  logic [1:0]                    candidate_index;
  logic                          candidate_on_time;
  logic                          timed_start;
  logic                          late_start;
  logic                          measure_start;
  logic [3:0]                    timed_wait;
  logic [1:0]                    timed_index;
  logic                          timed_on_time;
  logic                          timed_tracked;
  logic [11:0]                   timed_since;
  logic [13:0]                   timed_length;
  logic signed [3:0]             index_step;
  logic signed [12:0]            track_reload;
  logic [1:0]                    phase_tracked;
  logic signed [14:0]            period_offset;
  logic signed [14:0]            period_sum;
  logic                          wide;
  logic signed [12:0]            late_limit;
  logic                          halve;
  logic                          measure_half;
  logic signed [15:0]            half_sum;
  logic                          window_be;

  // Time of a lost line's end
  logic                          last_kept;
  logic                          start_passed;
  logic signed [12:0]            end_lead;
  logic                          end_lead_valid;
  logic                          early_armed;
  logic                          early_mark;

  // Kept bytes
  logic [3:0]                    keep_next;
  logic                          header_next;
  logic                          header_parity_next;
  logic [3:0]                    keep;
  logic [2:0]                    keep_count;
  logic                          header;
  logic [mso_pkg::LINE_BITS-1:0] header_number;
  logic                          header_parity;
  logic [31:0]                   lane0_kept;
  logic [31:0]                   lane1_kept;
  logic [10:0]                   remaining;
  logic [10:0]                   budget;
  logic signed [11:0]            budget_left;
  logic [2:0]                    count_next;
  logic [31:0]                   lane0_packed;
  logic [31:0]                   lane1_packed;

  // Symbol classes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_start <= '0;
      is_sr <= '0;
      is_be <= '0;
      is_fs <= '0;
      is_fe <= '0;
      is_ss <= '0;
      is_se <= '0;
      is_data <= '0;
      is_clean <= '0;
      vbid_active <= '0;
      vbid_blank <= '0;
      vbid_parity <= '0;
      lane0_word <= '0;
      lane1_word <= '0;
      aligned_word <= 1'b0;
      lane1_step_word <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [9:0] symbol0;
        logic [9:0] symbol1;
        symbol0 = lane0_symbols[10*i+:10];
        symbol1 = lane1_symbols[10*i+:10];
        is_start[i] <= symbol0 == {2'b01, mso_pkg::SYM_BS} || symbol0 == {2'b01, mso_pkg::SYM_SR};
        is_sr[i] <= symbol0 == {2'b01, mso_pkg::SYM_SR};
        is_be[i] <= symbol0 == {2'b01, mso_pkg::SYM_BE};
        is_fs[i] <= symbol0 == {2'b01, mso_pkg::SYM_FS};
        is_fe[i] <= symbol0 == {2'b01, mso_pkg::SYM_FE};
        is_ss[i] <= symbol0 == {2'b01, mso_pkg::SYM_SS};
        is_se[i] <= symbol0 == {2'b01, mso_pkg::SYM_SE};
        is_data[i] <= !symbol0[8];
        is_clean[i] <= aligned && symbol0[9:8] == 2'b00 && symbol0 == symbol1;
        vbid_active[i] <= symbol0[9:8] == 2'b00 && !symbol0[0] && !symbol0[3];
        vbid_blank[i] <= symbol0[9:8] == 2'b00 && (symbol0[0] || symbol0[3]);
        vbid_parity[i] <= symbol0[1];
        lane0_word[8*i+:8] <= symbol0[7:0];
        lane1_word[8*i+:8] <= symbol1[7:0];
      end
      aligned_word <= aligned;
      lane1_step_word <= lane1_in_step;
    end
  end

  // Symbol by symbol through the word
  always_comb begin
    logic       open;
    logic       filling;
    logic       collecting;
    logic [3:0] collected;
    logic       counted;
    header_position_next = header_position;
    open = line_open && aligned_word;
    active_next = active;
    filling = in_fill;
    parity_next = parity;
    active_parity_next = active_parity;
    active_seen_next = active_seen;
    number_step = NUMBER_HOLD;
    line_ending_next = early_mark;
    end_marked_next = end_marked || early_mark;
    line_headed_next = line_headed;
    ss_seen_next = ss_seen;
    collecting = attribute_open;
    collected = attribute_count;
    attribute_offset_next = attribute_offset;
    attribute_write = '0;
    attribute_done = 1'b0;
    keep_next = '0;
    header_next = 1'b0;
    header_parity_next = parity;
    lane0_seeded_next = lane0_seeded;
    descrambled = lane0_seeded && lane1_step_word;
    count_valid_next = count_valid;
    line_blank_next = line_blank;
    vbid_damaged_next = vbid_damaged;
    counted = candidate_valid;
    for (int i = 0; i < 4; i++) begin
      // The descramblers restart from their seed at a lane reset, so data
      // symbols mean nothing until an SR has reached both of them. Lane 1's
      // can come before the reset's release while lane 0's comes after, and
      // it can lag lane 0's by a few symbols before the deskew has aligned.
      if (is_sr[i]) lane0_seeded_next = 1'b1;
      descrambled = lane0_seeded_next && lane1_step_word;
      // Count and end of the line before
      // A blanking line, or one whose VB-ID was lost and that had no BE,
      // makes the next line number 0 and gets no end. Only a blanking VB-ID
      // after an SR sets the count valid. A start that follows the counted
      // one in the same window only begins the line again.
      if (line_starts[i]) begin
        if (!counted) begin
          number_step = (line_blank_next || vbid_damaged_next) ? NUMBER_FIRST : NUMBER_NEXT;
          line_ending_next = line_ending_next || (!line_blank_next && !vbid_damaged_next && !end_marked_next);
          if (line_blank_next) count_valid_next = 1'b1;
          if (line_blank_next || vbid_damaged_next) active_seen_next = 1'b0;
          counted = 1'b1;
        end
        header_position_next = 2'd1;
        open = 1'b0;
        active_next = 1'b0;
        filling = 1'b0;
        ss_seen_next = 1'b0;
        collecting = 1'b0;
        line_blank_next = 1'b0;
        vbid_damaged_next = 1'b0;
        line_headed_next = 1'b0;
        end_marked_next = 1'b0;
      end else if (header_position_next != 2'd0) begin
        // VB-ID, Mvid and Maud
        // A line opens only once the line count is valid. An errored VB-ID
        // leaves the frame parity as it was.
        if (header_position_next == 2'd1) begin
          open = vbid_active[i] && aligned_word && count_valid_next;
          if (vbid_active[i] || vbid_blank[i]) parity_next = vbid_parity[i];
          if (vbid_active[i]) begin
            active_parity_next = vbid_parity[i];
            active_seen_next = 1'b1;
          end
          line_blank_next = vbid_blank[i] && descrambled;
          vbid_damaged_next = !vbid_active[i] && !vbid_blank[i];
        end
        header_position_next = header_position_next + 2'd1;
      end else begin
        // Active region, which a false start ends short
        if (false_start && is_start[i]) open = 1'b0;
        keep_next[i] = is_data[i] && open && active_next && !filling;
        if (is_be[i]) vbid_damaged_next = 1'b0;
        if (is_be[i] && open) begin
          if (!active_next) begin
            header_next = 1'b1;
            header_parity_next = parity_next;
            line_headed_next = 1'b1;
          end
          active_next = 1'b1;
          filling = 1'b0;
        end
        if (is_fs[i]) filling = 1'b1;
        if (is_fe[i]) filling = 1'b0;

        // SS, SS, fifteen bytes and SE
        if (is_ss[i]) begin
          collecting = ss_seen_next;
          collected = 4'd0;
          attribute_offset_next = 2'(i + 1);
        end else if (collecting) begin
          if (is_clean[i] && collected != 4'd15) begin
            for (int b = 0; b < ATTRIBUTE_BYTES; b++) begin
              if (collected == 4'(b)) attribute_write[b] = 1'b1;
            end
            collected = collected + 4'd1;
          end else begin
            attribute_done = is_se[i] && collected == 4'd15 && descrambled;
            collecting = 1'b0;
          end
        end
        ss_seen_next = is_ss[i];
      end
    end

    // A missed line period ends the line before as a BS would, and starts
    // a line that delivers nothing. Its VB-ID went with its BS, so it counts
    // as blanking unless a BE comes in it, from the window on.
    if (missed) begin
      header_position_next = 2'd0;
      open = 1'b0;
      active_next = 1'b0;
      filling = 1'b0;
      number_step = (line_blank_next || vbid_damaged_next) ? NUMBER_FIRST : NUMBER_NEXT;
      line_ending_next = line_ending_next || (!line_blank_next && !vbid_damaged_next && !end_marked_next);
      if (line_blank_next) count_valid_next = 1'b1;
      if (line_blank_next || vbid_damaged_next) active_seen_next = 1'b0;
      line_blank_next = 1'b0;
      vbid_damaged_next = !window_be && !(|is_be);
      line_headed_next = 1'b0;
      end_marked_next = 1'b0;
    end

    line_open_next = open;
    in_fill_next = filling;
    attribute_open_next = collecting;
    attribute_count_next = collected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_position <= 2'd0;
      line_open <= 1'b0;
      active <= 1'b0;
      in_fill <= 1'b0;
      parity <= 1'b0;
      line_count <= '0;
      count_valid <= 1'b0;
      line_blank <= 1'b0;
      vbid_damaged <= 1'b0;
      line_headed <= 1'b0;
      end_marked <= 1'b0;
      active_parity <= 1'b0;
      active_seen <= 1'b0;
      lane0_seeded <= 1'b0;
      ss_seen <= 1'b0;
      attribute_open <= 1'b0;
      attribute_count <= '0;
      attribute_offset <= '0;
      attribute_load <= '0;
      attribute_written <= 1'b0;
      attribute_commit <= 1'b0;
      keep <= '0;
      keep_count <= '0;
      header <= 1'b0;
      header_number <= '0;
      header_parity <= 1'b0;
      lane0_kept <= '0;
      lane1_kept <= '0;
    end else begin
      header_position <= header_position_next;
      line_open <= line_open_next;
      active <= active_next;
      in_fill <= in_fill_next;
      parity <= parity_next;
      case (number_step)
        NUMBER_NEXT: line_count <= line_count + 1'b1;
        NUMBER_FIRST: line_count <= '0;
        default: ;
      endcase
      count_valid <= count_valid_next;
      line_blank <= line_blank_next;
      vbid_damaged <= vbid_damaged_next;
      line_headed <= line_headed_next;
      end_marked <= end_marked_next;
      active_parity <= active_parity_next;
      active_seen <= active_seen_next;
      lane0_seeded <= lane0_seeded_next;
      ss_seen <= ss_seen_next;
      attribute_open <= attribute_open_next;
      attribute_count <= attribute_count_next;
      attribute_offset <= attribute_offset_next;
      attribute_load <= attribute_write;
      attribute_written <= attribute_done;
      attribute_commit <= attribute_written;
      keep <= keep_next;
      keep_count <= 3'(keep_next[0]) + 3'(keep_next[1]) + 3'(keep_next[2]) + 3'(keep_next[3]);
      header <= header_next;
      header_number <= line_count;
      header_parity <= header_parity_next;
      lane0_kept <= lane0_word;
      lane1_kept <= lane1_word;
    end
  end

  // Line ends
  // A counted line start or a missed period ends the line before it, which
  // may have come short or not at all. The end is marked two clocks on,
  // beside that line's last bytes, and only for an active line while the
  // lanes are aligned. A stopped link gives no marks, since its missed
  // periods count as blanking, so the top still times out on it.
  //
  // A line that never opened is marked sooner, by the time its last bytes
  // would have come: as many clocks before the expected start as the last
  // bytes of the last whole line came before it, and one more for the error
  // of the expected time under spread.
  //
  // The mark carries the parity of the line's own frame. A source may turn
  // the parity over at the first active line, so while no active VB-ID of
  // the frame has been read, that is the parity of the frame before turned
  // over.
  assign last_kept = budget != '0 && budget_left <= 0;
  assign early_mark = early_armed && armed && end_lead_valid && countdown == end_lead
                      && !line_blank && !vbid_damaged && !line_headed && !end_marked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ending <= 1'b0;
      line_end <= 1'b0;
      end_number <= '0;
      end_parity <= 1'b0;
      start_passed <= 1'b0;
      end_lead <= '0;
      end_lead_valid <= 1'b0;
      early_armed <= 1'b0;
    end else begin
      line_ending <= line_ending_next && aligned_word && count_valid;
      line_end <= line_ending;
      if (line_ending_next) begin
        end_number <= line_count;
        end_parity <= active_seen ? active_parity : !active_parity;
      end

      // Learned in the clock after the last bytes, so one more is added
      start_passed <= timed_start || missed;
      if (last_kept && armed && !start_passed) begin
        end_lead <= countdown + 13'sd2;
        end_lead_valid <= 1'b1;
      end
      if (timed_start || missed) early_armed <= 1'b1;
      else if (number_step != NUMBER_HOLD || early_mark) early_armed <= 1'b0;
    end
  end

  // Attribute bytes, each written once a frame through its own gate
  // The bytes are written a clock after the word, from the copy the next
  // stage holds, so that each gate's enable comes straight from a register.
  always_comb begin
    for (int k = 0; k < 4; k++) attribute_lane[k] = lane0_kept[8*((32'(attribute_offset) + k) % 4)+:8];
  end

  for (genvar b = 0; b < ATTRIBUTE_BYTES; b++) begin : g_attribute_byte
    logic       byte_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (attribute_load[b]),
      .scan_en  (scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) stored <= '0;
      else stored <= attribute_lane[b % 4];
    end

    assign attribute_buffer[b] = stored;
  end

  // Attributes in force
  clock_gate u_attribute_gate (
    .clk      (clk),
    .enable   (attribute_commit),
    .scan_en  (scan_en),
    .gated_clk(attribute_clk)
  );

  always_ff @(posedge attribute_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvid <= '0;
      nvid <= '0;
      htotal <= '0;
      vtotal <= '0;
      hactive <= '0;
      vactive <= '0;
    end else begin
      mvid <= {attribute_buffer[0], attribute_buffer[1], attribute_buffer[2]};
      nvid <= {attribute_buffer[3], attribute_buffer[4], attribute_buffer[5]};
      htotal <= {attribute_buffer[6], attribute_buffer[7]};
      vtotal <= {attribute_buffer[8], attribute_buffer[9]};
      hactive <= {attribute_buffer[10], attribute_buffer[11]};
      vactive <= {attribute_buffer[12], attribute_buffer[13]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msa_valid <= 1'b0;
      msa_update <= 1'b0;
    end else begin
      msa_valid <= msa_valid || attribute_commit;
      msa_update <= attribute_commit;
    end
  end

  // Line period and the expected start
  // The period is kept in symbols, measured between the starts' own places
  // in their words, so that the expected time follows a spread lane clock to
  // the symbol rather than to the clock. Every start on time sets the period,
  // unless a miss came between it and the start before. The next start is
  // expected one just-measured period later after a start on time once
  // framing is locked, and after every start before that. After any other
  // start, and after a miss, the period in force is used. Two
  // consecutive periods that agree within 8 symbols also set it, which is how
  // it is first learned.
  //
  // A start in the clock of a miss, or in the half period after it, is the
  // late start of the missed line period. It only moves the expected time,
  // because that line was already counted and delivers nothing. Times are
  // still measured from the start before the miss, and the window stays
  // wide. A next start on its usual time comes early on the moved time, but
  // under spread it can fall within 2 clocks of it and would set a short
  // period.
  //
  // The start after a miss is expected two periods on with the period of
  // the line before, which under spread can be off by three line-to-line
  // changes. So its window reaches 4 clocks late instead of 2, and the take
  // in it expects the next start half the time since the start before the
  // miss later, which also becomes the period.
  //
  // Once framing is locked, a start more than EARLY_LIMIT clocks early is a
  // corrupted symbol. It ends the line short, but it neither counts a line
  // nor moves the expected time, so the later lines keep their numbers. A
  // start from EARLY_LIMIT clocks before the expected time to 2 clocks after
  // it begins a line at once, but the timing waits until the window has
  // passed and takes the last such start. So a false BS just ahead of the
  // real one costs no line: the real one begins the line again under the
  // same number.
  always_comb begin
    start_index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (is_start[i]) start_index = 2'(i);
    end
  end

  assign wide = previous_missed;
  assign late_limit = wide ? -13'sd4 : -13'sd2;
  assign framed = framing_locked && armed && !late_window;
  assign take = miss_due && candidate_valid;
  assign missed = armed && miss_due && !candidate_valid;
  assign halve = take && previous_missed;
  assign false_start = framed && (countdown > EARLY_LIMIT || take);
  assign window_start = |is_start && framed && countdown >= late_limit && countdown <= EARLY_LIMIT;
  assign start_word = |is_start && !(framed && (take || countdown >= late_limit));
  assign line_starts = (late_window || missed || false_start) ? 4'b0000 : is_start;
  assign on_time = armed && countdown >= -13'sd2 && countdown <= 13'sd2;
  assign measure_difference = $signed({1'b0, measured}) - $signed({1'b0, last_measured});

  // Start taken by the timing, now or at the end of the window
  assign timed_start = start_word || take;
  assign late_start = |is_start && (missed || late_window);
  assign measure_start = timed_start && !late_start;
  assign timed_wait = take ? candidate_wait : 4'd0;
  assign timed_index = take ? candidate_index : start_index;
  assign timed_on_time = take ? candidate_on_time : on_time;
  assign timed_tracked = (!take || candidate_on_time) && !missed && !previous_missed;
  assign timed_since = since_start - 12'(timed_wait);
  assign index_step = $signed({2'b00, timed_index}) - $signed({2'b00, previous_index});
  assign timed_length = {timed_since, 2'b00} + 14'(index_step);

  // Reloads
  // Each is a single adder on a small offset: the tracked one adds to the
  // clocks since the previous start, the halved one to four times that in
  // half symbols, the other to the period in symbols. The choice between
  // them comes from registers alone, so that no compare on the countdown
  // stands ahead of an adder: a take after a miss halves, a take uses the
  // tracked one when it was on time, and any other start unless it is the
  // late start of a miss. Once framed, every start but a late one comes as
  // a take.
  always_comb begin
    logic signed [3:0] twice;
    logic signed [6:0] offset;
    logic signed [9:0] half_offset;
    twice = $signed({2'b00, timed_index}) + index_step;
    offset = 7'(twice >>> 2) - 7'sd1 - $signed({2'b00, timed_wait, 1'b0});
    track_reload = $signed({1'b0, since_start}) + 13'(offset);
    phase_tracked = twice[1:0];
    half_offset = $signed({7'b0, timed_index, 1'b0}) + 10'(index_step) - $signed({3'b0, timed_wait, 3'b000})
                  - $signed({4'b0, timed_wait, 2'b00}) - 10'sd8;
    half_sum = $signed({2'b00, since_start, 2'b00}) + 16'(half_offset);
  end

  assign period_offset = (take || |is_start)
                         ? $signed({13'b0, timed_index}) - 15'sd4 - $signed({9'b0, timed_wait, 2'b00})
                         : $signed({13'b0, phase}) - (wide ? 15'sd24 : 15'sd16);
  assign period_sum = $signed({1'b0, period}) + period_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
      start_seen <= 1'b0;
      measure_pending <= 1'b0;
      measure_on_time <= 1'b0;
      measure_half <= 1'b0;
      measured <= '0;
      last_measured <= '0;
      last_valid <= 1'b0;
      period_valid <= 1'b0;
      period <= '0;
      previous_index <= '0;
      armed <= 1'b0;
      phase <= '0;
      countdown <= '0;
      miss_due <= 1'b0;
      late_window <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_wait <= '0;
      candidate_index <= '0;
      candidate_on_time <= 1'b0;
      window_be <= 1'b0;
      previous_on_time <= 1'b0;
      previous_missed <= 1'b0;
      framing_locked <= 1'b0;
    end else begin
      // Measure
      if (measure_start) since_start <= 12'(timed_wait) + 12'd1;
      else if (since_start != PERIOD_LIMIT) since_start <= since_start + 12'd1;
      start_seen <= start_seen || measure_start;
      measure_pending <= measure_start && start_seen && since_start != PERIOD_LIMIT;
      if (measure_start) begin
        measured <= halve ? {1'b0, timed_length[13:1]} : timed_length;
        measure_on_time <= timed_on_time && !previous_missed;
        measure_half <= halve;
        previous_index <= timed_index;
      end

      // Track
      if (measure_pending) begin
        if (last_valid && measure_difference >= -15'sd8 && measure_difference <= 15'sd8) begin
          period_valid <= 1'b1;
          period <= measured;
        end
        if (measure_on_time || measure_half) period <= measured;
        last_measured <= measured;
        last_valid <= 1'b1;
      end

      // Window
      // The take comes in the clock that would have counted a miss, 3 clocks
      // after the expected time, or 5 after a miss
      if (window_start) begin
        candidate_valid <= 1'b1;
        candidate_wait <= countdown[3:0] + (wide ? 4'd5 : 4'd3);
        candidate_index <= start_index;
        candidate_on_time <= on_time;
      end else if (take) begin
        candidate_valid <= 1'b0;
      end

      // BE of a line period whose start may be missed
      if (timed_start || missed || number_step != NUMBER_HOLD) window_be <= 1'b0;
      else if (|is_be && armed && countdown <= EARLY_LIMIT) window_be <= 1'b1;

      // Expected start
      if (timed_start) begin
        armed <= period_valid;
        if (halve) begin
          countdown <= half_sum[15:3];
          phase <= half_sum[2:1];
        end else if (timed_tracked) begin
          countdown <= track_reload;
          phase <= phase_tracked;
        end else begin
          countdown <= period_sum[14:2];
          phase <= period_sum[1:0];
        end
      end else if (missed) begin
        countdown <= period_sum[14:2];
        phase <= period_sum[1:0];
      end else begin
        countdown <= countdown - 13'sd1;
      end
      miss_due <= !start_word && !missed && countdown == late_limit;
      if (timed_start || countdown == $signed({2'b00, period[13:3]})) late_window <= 1'b0;
      else if (missed) late_window <= 1'b1;

      // Lock after two starts on time in a row, lost after two misses in a row
      if (measure_start || missed) begin
        previous_on_time <= measure_start && timed_on_time;
        previous_missed <= missed;
        if (measure_start && timed_on_time && previous_on_time) framing_locked <= 1'b1;
        if (missed && previous_missed) framing_locked <= 1'b0;
      end
    end
  end

  // Line length
  assign budget = header ? 11'(LINE_BYTES) : remaining;
  assign budget_left = $signed({1'b0, budget}) - $signed({9'b0, keep_count});
  assign count_next = (budget_left < 0) ? budget[2:0] : keep_count;

  // Packing to the low bytes
  // Each kept byte goes to the slot given by the kept bytes before it. The
  // slots are written at constant places, since a part-select at a running
  // index was read differently by synthesis than by simulation.
  always_comb begin
    logic [2:0] kept_before;
    lane0_packed = '0;
    lane1_packed = '0;
    for (int i = 0; i < 4; i++) begin
      kept_before = 3'd0;
      for (int b = 0; b < i; b++) begin
        kept_before = kept_before + 3'(keep[b]);
      end
      for (int j = 0; j < 4; j++) begin
        if (keep[i] && kept_before == 3'(j)) begin
          lane0_packed[8*j+:8] = lane0_kept[8*i+:8];
          lane1_packed[8*j+:8] = lane1_kept[8*i+:8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      byte_count <= '0;
      lane0_bytes <= '0;
      lane1_bytes <= '0;
      line_start <= 1'b0;
      line_number <= '0;
      frame_parity <= 1'b0;
    end else begin
      remaining <= (budget_left < 0) ? 11'd0 : 11'(budget_left);
      byte_count <= count_next;
      lane0_bytes <= lane0_packed;
      lane1_bytes <= lane1_packed;
      line_start <= header;
      line_number <= header_number;
      frame_parity <= header_parity;
    end
  end

endmodule
