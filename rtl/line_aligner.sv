// Line alignment and the panel's mode. The held RAMs of each segment form a
// queue in claim order (one being read, complete lines, one being written),
// and the first line not being read is judged against the panel line awaited,
// as is the last line end that the segment marked.
// A locked line starts once every enabled segment is ready, LOCK_DELAY has
// passed and MIN_LINE_PERIOD is met, LINE_TIMEOUT falls back to free-run, and
// acquiring waits one silent free-run frame plus LINE_TIMEOUT for line 0.
// The source's line period is measured here too.
module line_aligner (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Timing in force
  input  logic [mso_pkg::LINE_BITS-1:0]              vactive,
  input  logic [4:0]                                 lock_delay,
  input  logic [mso_pkg::LINE_BITS-1:0]              min_line_period,
  input  logic [15:0]                                line_timeout,

  // Control and segment state
  input  logic                                       freerun_request,
  input  logic [3:0]                                 segment_enable,
  input  logic [3:0]                                 segment_locked,

  // Segment entries, for the line period and the line ends
  input  logic [3:0]                                 entry_valid,
  input  logic [3:0]                                 entry_header,
  input  logic [3:0]                                 entry_first,
  input  logic [3:0]                                 entry_end,
  input  logic [3:0][mso_pkg::LINE_BITS-1:0]         entry_line,
  input  logic [3:0]                                 entry_parity,

  // Writers
  input  logic [3:0]                                 line_header,
  input  logic [3:0]                                 line_claim,
  input  logic [3:0]                                 line_complete,
  input  logic [3:0][mso_pkg::LINE_BITS-1:0]         header_line,
  input  logic [3:0]                                 header_parity,
  output logic [3:0]                                 queue_full,
  output logic [3:0][1:0]                            next_ram,

  // Readers
  input  logic [3:0]                                 read_done,
  output logic [3:0]                                 read_show,
  output logic [3:0][1:0]                            read_ram,

  // Timing generator
  input  logic                                       line_start,
  input  logic                                       blanking,
  input  logic                                       holding,
  input  logic                                       frame_due,
  output logic                                       free_running,
  output logic                                       silent,
  output logic                                       frame_hold,
  output logic                                       start_command,
  output logic [mso_pkg::LINE_BITS-1:0]              start_line,
  output logic                                       start_pattern,

  // Events and state
  output logic                                       mode_change,
  output logic                                       line_timeout_event,
  output logic                                       freerun_active,
  output logic                                       acquiring,
  output logic [21:0]                                line_period
);

  localparam int LB = mso_pkg::LINE_BITS;
  localparam logic [LB-1:0] LEAST_PERIOD = LB'(490);
  localparam logic [4:0] LONGEST_DELAY = 5'd10;
  localparam logic [LB-1:0] PERIOD_LINE = LB'(8);
  localparam logic [3:0] OVERTAKE_MARGIN = 4'd8;

  typedef enum logic [1:0] {
    LOCKED,
    FREERUN,
    ACQUIRE
  } mode_t;

  mode_t mode;

  // Queues
  logic [3:0][1:0]          head;
  logic [3:0][2:0]          count;
  logic [3:0]               reading;
  logic [3:0][3:0]          complete;
  logic [3:0][3:0][LB-1:0]  held_line;
  logic [3:0][3:0]          held_parity;
  logic [3:0][1:0]          tail;
  logic [3:0][1:0]          header_ram;

  // Candidate and its judgement
  logic [3:0][1:0]          candidate;
  logic [3:0]               cand_valid;
  logic [3:0]               cand_complete;
  logic [3:0][LB-1:0]       cand_line;
  logic [3:0]               cand_parity;
  logic [3:0]               flag_head;
  logic [3:0]               flag_complete;
  logic [3:0]               flag_target;
  logic [3:0]               flag_later;
  logic [3:0]               flag_first;
  logic [3:0]               flag_parity;
  logic [3:0][1:0]          flag_ram;
  logic [3:0]               flag_stale;
  logic [3:0]               quiet;
  logic [3:0]               header_seen;
  logic [3:0]               ahead;
  logic [3:0]               overtake_wait;
  logic [3:0]               flag_overtaken;

  // Line 0 that can no longer be acquired
  logic [3:0]               first_gone;
  logic [3:0]               gone_parity;
  logic [1:0]               frame_gone;

  // Last line end of each segment
  logic [3:0]               ended_valid;
  logic [3:0][LB-1:0]       ended_line;
  logic [3:0]               ended_parity;
  logic [3:0]               ended_beyond;
  logic [3:0]               mark_valid;
  logic [3:0][LB-1:0]       mark_line;
  logic [3:0]               mark_parity;
  logic [3:0]               mark_reached;
  logic [3:0]               flag_ended;

  // Readiness
  logic [3:0]               ready_now;
  logic [3:0]               held_ready;
  logic [3:0]               ready;
  logic [3:0]               ready_show;
  logic [3:0]               ready_parity;
  logic [3:0][1:0]          ready_ram;
  logic [3:0]               frame_parity;
  logic [3:0]               next_parity;
  logic                     frames_agree;
  logic                     all_ready;
  logic [4:0]               delay_count;
  logic [4:0]               delay_limit;

  // Frees
  logic [3:0]               free_read;
  logic [3:0]               free_any;
  logic [3:0]               free_checked;
  logic [3:0]               free;

  // Panel line awaited
  logic [LB-1:0]            target_line;
  logic                     target_parity;
  logic                     target_first;
  logic                     target_last;
  logic                     single_line;

  // Periods and time-out
  logic [LB-1:0]            period_limit;
  logic [LB-1:0]            since_start;
  logic                     period_met;
  logic [15:0]              wait_count;
  logic                     timeout_hit;

  // Decisions
  logic                     locked_start;
  logic                     timeout_now;
  logic                     switch_now;
  logic                     restart_now;
  logic                     command;
  logic                     acquire_parity;
  logic                     start_parity;
  logic                     start_last;
  logic [3:0]               show;
  logic [3:0][1:0]          show_ram;

  // Line period measure
  logic [3:0]               lowest;
  logic [1:0]               meter_select;
  logic [1:0]               meter_next;
  logic                     meter_header;
  logic                     meter_first;
  logic [LB-1:0]            meter_line;
  logic                     meter_parity;
  logic                     meter_running;
  logic                     meter_frame;
  logic [21:0]              meter_count;
  logic                     meter_store;
  logic                     store_clk;

  // Queue positions
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tail[s] = head[s] + count[s][1:0] - 2'd1;
      next_ram[s] = head[s] + count[s][1:0];
      header_ram[s] = line_claim[s] ? next_ram[s] : tail[s];
      candidate[s] = head[s] + {1'b0, reading[s]};
      queue_full[s] = count[s][2];
    end
  end

  // Frees: a finished read, any complete line while free-running or
  // disabled, a line the panel has passed, and while acquiring a line 0
  // that can no longer start
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      free_read[s] = reading[s] & read_done[s];
      free_any[s] = ~reading[s] & (count[s] != '0) & complete[s][head[s]] & (~segment_enable[s] | (mode == FREERUN));
      free_checked[s] = quiet[s] & flag_head[s] & segment_enable[s]
                        & (((mode == LOCKED) & flag_complete[s] & ~flag_target[s] & ~flag_later[s])
                           | ((mode == ACQUIRE) & flag_complete[s] & (~flag_first[s] | (flag_stale[s] & ~ready[s]))));
      free[s] = free_read[s] | free_any[s] | free_checked[s];
    end
  end

  // Queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      reading <= '0;
      complete <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        head[s] <= head[s] + {1'b0, free[s]};
        count[s] <= count[s] + {2'b0, line_claim[s]} - {2'b0, free[s]};
        for (int r = 0; r < 4; r++) begin
          if (free[s] & (head[s] == 2'(r))) complete[s][r] <= 1'b0;
          else if (line_complete[s] & (tail[s] == 2'(r))) complete[s][r] <= 1'b1;
        end
        if (free_read[s]) reading[s] <= 1'b0;
        else if (locked_start & show[s]) reading[s] <= 1'b1;
      end
    end
  end

  // Line number and parity of each held line, loaded at its header
  for (genvar s = 0; s < 4; s++) begin : g_queue
    for (genvar r = 0; r < 4; r++) begin : g_entry
      logic          entry_clk;
      logic [LB-1:0] number;
      logic          parity;

      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (line_header[s] & (header_ram[s] == 2'(r))),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          number <= '0;
          parity <= 1'b0;
        end else begin
          number <= header_line[s];
          parity <= header_parity[s];
        end
      end

      assign held_line[s][r] = number;
      assign held_parity[s][r] = parity;
    end
  end

  // A header since the segment was enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) header_seen <= '0;
    else header_seen <= segment_enable & (header_seen | line_header);
  end

  // A segment enabled again with no header since is overtaken once another
  // enabled segment has held three lines besides the one it is reading for
  // OVERTAKE_MARGIN clocks. That one claimed the header of the line two
  // after the awaited one when it got there, and at exactly two lines of
  // skew the awaited header can still follow by a few clocks, through the
  // lane deskew and the crossings. Any later, it is more than two lines
  // late, and waiting for it would overflow the other segment.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ahead[s] = segment_enable[s] & (count[s] >= 3'd3 + {2'b0, reading[s]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overtake_wait <= '0;
      flag_overtaken <= '0;
    end else begin
      if (!(|ahead)) overtake_wait <= '0;
      else if (overtake_wait != OVERTAKE_MARGIN) overtake_wait <= overtake_wait + 1'b1;
      flag_overtaken <= segment_enable & ~header_seen & {4{(|ahead) & (overtake_wait == OVERTAKE_MARGIN)}};
    end
  end

  // Candidate: the first held line that is not being read. A line cut off
  // while the segment was disabled stays held until the segment's next
  // header reuses its RAM. It is no candidate meanwhile, because the panel
  // may have gone on by a frame or more and would take its old number for a
  // later line.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cand_complete[s] = complete[s][candidate[s]];
      cand_valid[s] = (count[s] > {2'b0, reading[s]}) & (cand_complete[s] | header_seen[s]);
      cand_line[s] = held_line[s][candidate[s]];
      cand_parity[s] = held_parity[s][candidate[s]];
    end
  end

  // Judgement against the awaited line. A line of the awaited frame with a
  // larger number, or of the other frame with a smaller one, is later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_head <= '0;
      flag_complete <= '0;
      flag_target <= '0;
      flag_later <= '0;
      flag_first <= '0;
      flag_parity <= '0;
      flag_ram <= '0;
      flag_stale <= '0;
      first_gone <= '0;
      gone_parity <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        flag_head[s] <= ~reading[s];
        flag_complete[s] <= cand_valid[s] & cand_complete[s];
        flag_target[s] <= cand_valid[s] & cand_complete[s] & (cand_parity[s] == target_parity) & (cand_line[s] == target_line);
        if (cand_parity[s] == target_parity) flag_later[s] <= cand_valid[s] & (cand_line[s] > target_line);
        else flag_later[s] <= cand_valid[s] & (cand_line[s] < target_line);
        flag_first[s] <= (cand_line[s] == '0);
        flag_parity[s] <= cand_parity[s];
        flag_ram[s] <= candidate[s];
        flag_stale[s] <= (cand_line[s] == '0) & frame_gone[cand_parity[s]];
        first_gone[s] <= header_seen[s] & (~cand_valid[s] | ((cand_parity[s] == header_parity[s]) & (cand_line[s] != '0)));
        gone_parity[s] <= header_parity[s];
      end
    end
  end

  // Frames whose line 0 is lost to acquisition. A segment whose last header
  // belongs to a frame, and that holds no line 0 of that frame, has passed
  // it, freed in free-run or lost, so that line 0 is stale in every other
  // segment (flag_stale).
  always_comb begin
    frame_gone = '0;
    for (int s = 0; s < 4; s++) begin
      if (segment_enable[s] & quiet[s] & first_gone[s]) frame_gone[gone_parity[s]] = 1'b1;
    end
  end

  // Line ends. A segment marks the end of each line period in its entries,
  // so that a line it lost, in part or whole, is ready at its end and not
  // only when a later header claims a RAM, a blanking later. The mark counts
  // only in locked mode and up to the line start that passes it, since a
  // stale one would read as a later line once the frame parity turns over.
  // A new mark is judged in the clock it arrives, a stage sooner than a
  // completed line, because it trails the line's last pair.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (ended_parity[s] == target_parity) ended_beyond[s] = ended_valid[s] & (ended_line[s] > target_line);
      else ended_beyond[s] = ended_valid[s] & (ended_line[s] < target_line);

      mark_valid[s] = (mode == LOCKED) & (entry_end[s] | ended_valid[s]);
      mark_line[s] = entry_end[s] ? entry_line[s] : ended_line[s];
      mark_parity[s] = entry_end[s] ? entry_parity[s] : ended_parity[s];
      if (mark_parity[s] == target_parity) mark_reached[s] = mark_valid[s] & (mark_line[s] >= target_line);
      else mark_reached[s] = mark_valid[s] & (mark_line[s] < target_line);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_valid <= '0;
      ended_line <= '0;
      ended_parity <= '0;
      flag_ended <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (mode != LOCKED) ended_valid[s] <= 1'b0;
        else if (entry_end[s]) begin
          ended_valid[s] <= 1'b1;
          ended_line[s] <= entry_line[s];
          ended_parity[s] <= entry_parity[s];
        end else if (locked_start) ended_valid[s] <= ended_beyond[s];
        flag_ended[s] <= mark_reached[s];
      end
    end
  end

  // The judgement is a clock behind the queue, so it is not trusted in the
  // clock after the segment's queue or the awaited line changed. A new line
  // end needs no such clock, since a line's completion, which it may follow
  // closely, holds the judgement off by itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) quiet <= '0;
    else begin
      for (int s = 0; s < 4; s++) begin
        quiet[s] <= ~(line_header[s] | line_complete[s] | free[s] | locked_start);
      end
    end
  end

  // Readiness, held until the line starts. A line end makes a segment ready
  // only while no complete line is at the head, because a passed line
  // waiting there to be freed could hide the awaited one behind it. An
  // overtaken segment is ready and shown blank.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (mode == LOCKED) ready_now[s] = quiet[s] & (flag_target[s] | flag_later[s] | (flag_ended[s] & ~flag_complete[s])
                                                     | flag_overtaken[s]);
      else ready_now[s] = quiet[s] & (mode == ACQUIRE) & flag_head[s] & flag_complete[s] & flag_first[s] & ~flag_stale[s];
    end
  end

  assign held_ready = ready | ready_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      ready_show <= '0;
      ready_parity <= '0;
      ready_ram <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (locked_start | (mode == FREERUN) | ~segment_enable[s] | ((mode == ACQUIRE) & quiet[s] & flag_stale[s])) ready[s] <= 1'b0;
        else if (ready_now[s] & ~ready[s]) begin
          ready[s] <= 1'b1;
          ready_show[s] <= (mode == ACQUIRE) | flag_target[s];
          ready_parity[s] <= flag_parity[s];
          ready_ram[s] <= flag_ram[s];
        end
      end
    end
  end

  // Acquisition starts only a line 0 that every enabled segment holds from
  // the same frame. The agreement is registered from the candidates, off the
  // start path. It holds for frame_parity in the next clock, because a
  // segment can only become ready in a quiet clock, when its candidate has
  // not changed since the clock before.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      frame_parity[s] = ready[s] ? ready_parity[s] : flag_parity[s];
      next_parity[s] = ready[s] ? ready_parity[s] : cand_parity[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frames_agree <= 1'b0;
    else frames_agree <= (&(next_parity | ~segment_enable)) | (&(~next_parity | ~segment_enable));
  end

  assign all_ready = (&(held_ready | ~segment_enable))
                     & ((mode == LOCKED) | ((mode == ACQUIRE) & (|segment_enable) & frames_agree));

  // Lock delay
  assign delay_limit = (lock_delay > LONGEST_DELAY) ? LONGEST_DELAY : lock_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) delay_count <= '0;
    else if (!all_ready) delay_count <= '0;
    else if (delay_count != LONGEST_DELAY) delay_count <= delay_count + 1'b1;
  end

  // Clocks since the last line start, and the time-out. Both counters start
  // at 4 so that a command decided when a limit is met puts the next line
  // start, two clocks later, exactly the limit after the last one. Both
  // limits read as unmet from a command until its line start has cleared
  // the counters, so that one command is never followed by another.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_limit <= '0;
      since_start <= '1;
      period_met <= 1'b0;
      wait_count <= 16'd4;
      timeout_hit <= 1'b0;
    end else begin
      period_limit <= (min_line_period < LEAST_PERIOD) ? LEAST_PERIOD : min_line_period;
      if (line_start) since_start <= LB'(4);
      else if (since_start != '1) since_start <= since_start + 1'b1;
      period_met <= ~command & ~start_command & ~line_start & (since_start >= period_limit);
      if (line_start | frame_due) wait_count <= 16'd4;
      else if (wait_count != '1) wait_count <= wait_count + 1'b1;
      timeout_hit <= ~command & ~start_command & ~line_start & ~frame_due & (wait_count >= line_timeout);
    end
  end

  // Line starts, time-outs and the switch to free-run
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (ready[s]) begin
        show[s] = segment_enable[s] & ready_show[s];
        show_ram[s] = ready_ram[s];
      end else begin
        show[s] = segment_enable[s] & ((mode == ACQUIRE) | flag_target[s]);
        show_ram[s] = flag_ram[s];
      end
    end
  end

  assign locked_start = all_ready & (delay_count >= delay_limit) & period_met & ~(|reading)
                        & ~((mode == LOCKED) & target_first & freerun_request);

  assign switch_now = (mode == LOCKED) & target_first & freerun_request & (blanking | holding);

  assign timeout_now = timeout_hit & ~line_start & ~frame_due & ~locked_start & ~switch_now
                       & (((mode == LOCKED) & period_met & (~target_first | holding)) | ((mode == ACQUIRE) & holding));

  // A frame end that the timing generator held while the mode was changing
  // to free-run starts the next free-run frame here.
  assign restart_now = (mode == FREERUN) & frame_due & ~frame_hold;

  assign command = locked_start | timeout_now | (switch_now & holding) | restart_now;

  // Awaited line after a start
  always_comb begin
    acquire_parity = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (segment_enable[s]) acquire_parity = frame_parity[s];
    end
  end

  assign start_parity = (mode == ACQUIRE) ? acquire_parity : target_parity;
  assign start_last = (mode == ACQUIRE) ? single_line : target_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_line <= '0;
      target_parity <= 1'b0;
      target_first <= 1'b1;
      target_last <= 1'b0;
      single_line <= 1'b0;
    end else begin
      target_last <= (target_line + 1'b1 >= vactive);
      single_line <= (vactive <= LB'(1));
      if (locked_start) begin
        target_line <= start_last ? '0 : ((mode == ACQUIRE) ? LB'(1) : target_line + 1'b1);
        target_parity <= start_parity ^ start_last;
        target_first <= start_last;
      end
    end
  end

  // Commands to the timing generator and the readers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      start_line <= '0;
      start_pattern <= 1'b0;
      read_show <= '0;
      read_ram <= '0;
    end else begin
      start_command <= command;
      if (command) begin
        start_line <= (mode == LOCKED) ? target_line : '0;
        start_pattern <= ~locked_start & ~((mode == LOCKED) & ~target_first);
        read_show <= locked_start ? show : '0;
        read_ram <= show_ram;
      end else if (mode != LOCKED) begin
        read_show <= '0;
      end
    end
  end

  // Mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= FREERUN;
      mode_change <= 1'b0;
      line_timeout_event <= 1'b0;
      frame_hold <= 1'b0;
    end else begin
      mode_change <= ((mode == LOCKED) & (timeout_now | switch_now)) | ((mode == ACQUIRE) & locked_start);
      line_timeout_event <= (mode == LOCKED) & timeout_now;
      frame_hold <= ~freerun_request & (|segment_enable) & (&(segment_locked | ~segment_enable));
      case (mode)
        LOCKED: if (timeout_now | switch_now) mode <= FREERUN;
        FREERUN: if (frame_due & frame_hold) mode <= ACQUIRE;
        ACQUIRE: begin
          if (locked_start) mode <= LOCKED;
          else if (timeout_now) mode <= FREERUN;
        end
        default: mode <= FREERUN;
      endcase
    end
  end

  assign free_running = (mode != LOCKED);
  assign silent = (mode == ACQUIRE);
  assign freerun_active = (mode != LOCKED);
  assign acquiring = (mode == ACQUIRE);

  // Line period: headers of line 0 and line 8 of one frame at the lowest
  // enabled segment
  always_comb begin
    lowest = segment_enable & ~(segment_enable - 4'd1);
    meter_next = '0;
    for (int s = 3; s >= 0; s--) begin
      if (lowest[s]) meter_next = 2'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meter_select <= '0;
      meter_header <= 1'b0;
      meter_first <= 1'b0;
      meter_line <= '0;
      meter_parity <= 1'b0;
    end else begin
      meter_select <= meter_next;
      meter_header <= entry_valid[meter_next] & entry_header[meter_next] & (|segment_enable);
      meter_first <= entry_first[meter_next];
      meter_line <= entry_line[meter_next];
      meter_parity <= entry_parity[meter_next];
    end
  end

  assign meter_store = meter_running & meter_header & (meter_line == PERIOD_LINE) & (meter_parity == meter_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meter_running <= 1'b0;
      meter_frame <= 1'b0;
      meter_count <= '0;
    end else if (meter_select != meter_next) begin
      meter_running <= 1'b0;
    end else if (meter_header & meter_first) begin
      meter_running <= 1'b1;
      meter_frame <= meter_parity;
      meter_count <= 22'd1;
    end else if (meter_store) begin
      meter_running <= 1'b0;
    end else if (meter_running & (meter_count != '1)) begin
      meter_count <= meter_count + 1'b1;
    end
  end

  clock_gate u_store_gate (
    .clk      (clk),
    .enable   (meter_store),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) line_period <= '0;
    else line_period <= meter_count;
  end

endmodule
