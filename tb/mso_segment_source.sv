// eDP single-stream source of one segment on two lanes, with their clocks
`timescale 1ns/1ps
module mso_segment_source #(
  parameter int SEGMENT = 0
) (
  output logic        lane0_clk,
  output logic        lane1_clk,
  output logic [39:0] lane0_data,
  output logic [39:0] lane1_data
);
  import mso_model_pkg::*;
  import mso_tb_pkg::*;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] key;
    logic [9:0] code;
  } lane_symbol_t;

  // Stream position
  longint next_symbol;
  int line_global;
  int line_length;
  int frame;
  int vline;
  int active_line;
  bit line_active;
  bit line_dense;
  bit line_full_rate;
  bit line_no_video;
  bit line_no_sr;
  int be_position;
  int extra_be_position;
  int position;

  // Fill taken out of the active region under spread
  int fill_units;
  int fill_removed;
  int fill_shares;
  int fill_index;

  // Active region
  int unit;
  int unit_position;
  int unit_data;
  bit unit_extra;
  int bytes_sent;
  logic [119:0] group_bits [2];

  // Injections of the current line, taken again whenever the test adds one
  injection_t line_injections [$];
  int injections_scanned;

  logic [15:0] scrambler;
  bit disparity [2];
  bit line_silent;
  lane_symbol_t lane_queue [2][$];

  function automatic longint unspread_first_symbol(int line);
    return longint'(real'(line) * line_period_ns / symbol_period_ns(SEGMENT));
  endfunction

  // Line periods keep their place in the source's own time, so under spread
  // a line holds fewer lane symbols while the clock is slow
  function automatic longint line_first_symbol(int line);
    real offset_ns;
    if (spread_fraction[SEGMENT] == 0.0)
      return unspread_first_symbol(line);
    offset_ns = real'(line) * line_period_ns;
    return longint'((clock_time_ns(SEGMENT, source_origin_ns - segment_lead_ns[SEGMENT] + offset_ns)
                     - (source_origin_ns - segment_lead_ns[SEGMENT])) / symbol_period_ns(SEGMENT));
  endfunction

  // The source's transfer units follow the link rate, as a source that fills
  // from its pixel buffer does. A line that is short by some symbols sends as
  // many fewer fill symbols before its last data symbol, so that the active
  // region ends where it would without spread and the horizontal blanking
  // keeps its length. The full units share the change evenly, but for those
  // of 64 data symbols, and the last unit ends after its last data symbol.
  function automatic void plan_fill(int shortfall);
    int data;
    int last_position;
    int last_unit_data;
    int pattern_data;
    fill_units = 0;
    fill_removed = 0;
    fill_shares = 0;
    fill_index = 0;
    if (shortfall <= 0)
      return;

    // Last data symbol without spread
    data = 0;
    for (int u = 0; data < BYTES_PER_LANE; u++) begin
      if (data + transfer_unit_data(frame, SEGMENT, active_line, u) >= BYTES_PER_LANE)
        last_position = be_position + u * TRANSFER_UNIT + BYTES_PER_LANE - data;
      data += transfer_unit_data(frame, SEGMENT, active_line, u);
    end

    // Full units before the new last one, and the data they must carry
    last_position -= shortfall;
    fill_units = (last_position - be_position - 1) / TRANSFER_UNIT;
    last_unit_data = last_position - be_position - fill_units * TRANSFER_UNIT;
    pattern_data = 0;
    for (int u = 0; u < fill_units; u++) begin
      pattern_data += transfer_unit_data(frame, SEGMENT, active_line, u);
      if (transfer_unit_data(frame, SEGMENT, active_line, u) < TRANSFER_UNIT)
        fill_shares++;
    end
    fill_removed = BYTES_PER_LANE - last_unit_data - pattern_data;
  endfunction

  // Data symbols of a unit once its share of the removed fill is added. A
  // unit keeps FS and FE, so it carries 62 data symbols at most.
  function automatic int spread_unit_data(int pattern);
    int data;
    if (fill_units == 0)
      return pattern;
    if (unit == fill_units)
      return TRANSFER_UNIT;
    if (unit > fill_units || pattern == TRANSFER_UNIT)
      return pattern;
    data = pattern + fill_removed * (fill_index + 1) / fill_shares - fill_removed * fill_index / fill_shares;
    fill_index++;
    if (data > TRANSFER_UNIT - 2)
      data = TRANSFER_UNIT - 2;
    if (data < 1)
      data = 1;
    return data;
  endfunction

  function automatic void scan_line_injections();
    line_injections.delete();
    foreach (injections[SEGMENT][i])
      if (injections[SEGMENT][i].frame == frame && injections[SEGMENT][i].vline == vline)
        line_injections.push_back(injections[SEGMENT][i]);
    injections_scanned = injections[SEGMENT].size();
  endfunction

  function automatic void start_line(int line);
    line_record_t record;
    bit after_late_line;
    int unspread_length;
    if (line_active && bytes_sent < BYTES_PER_LANE)
      fail($sformatf("source segment %0d: line %0d of frame %0d ended after %0d of its %0d bytes", SEGMENT,
                     active_line, frame, bytes_sent, BYTES_PER_LANE));
    after_late_line = line_full_rate && be_position != BE_POSITION;
    line_global = line;
    line_length = int'(line_first_symbol(line + 1) - line_first_symbol(line));
    frame = line / vtotal();
    vline = line % vtotal();
    line_active = (vline >= source_vblank);
    active_line = vline - source_vblank;
    position = 0;
    unit = 0;
    unit_position = 0;
    unit_data = 0;
    unit_extra = 0;
    bytes_sent = 0;
    extra_be_position = -1;
    line_dense = 0;
    line_full_rate = 0;
    line_no_video = 0;
    line_no_sr = 0;
    be_position = BE_POSITION;
    scan_line_injections();
    foreach (line_injections[i]) begin
      if (line_injections[i].kind == INJECT_DENSE_LINE)
        line_dense = 1;
      if (line_injections[i].kind == INJECT_FULL_RATE_LINE)
        line_full_rate = 1;
      if (line_injections[i].kind == INJECT_NO_VIDEO && !line_active && vline > 1)
        line_no_video = 1;
      // A frame may start with BS, since SR is due only every 512 line periods
      if (line_injections[i].kind == INJECT_NO_SR && vline == 0)
        line_no_sr = 1;
      // The last full-rate data symbol ends the line period
      if (line_injections[i].kind == INJECT_LATE_ACTIVE && line_active)
        be_position = line_length - 1 - FULL_RATE_SYMBOLS;
      if (line_injections[i].kind == INJECT_EXTRA_BE && line_active)
        extra_be_position = line_injections[i].position;
    end

    // Line length under spread
    unspread_length = int'(unspread_first_symbol(line + 1) - unspread_first_symbol(line));
    if (line_symbols_least[SEGMENT] == 0 || line_length < line_symbols_least[SEGMENT])
      line_symbols_least[SEGMENT] = line_length;
    if (line_length > line_symbols_most[SEGMENT])
      line_symbols_most[SEGMENT] = line_length;
    if (line_active && !line_dense && !line_full_rate && be_position == BE_POSITION)
      plan_fill(unspread_length - line_length);
    else
      plan_fill(0);

    if (line_active) begin
      record.start_time = 0.0;
      record.end_time = 0.0;
      record.end_lanes = 0;
      record.damaged = 0;
      record.uncertain = 0;
      // Transfer units without fill bring the line in faster than the core
      // reads it, so the elastic buffer overflows and the line is lost. A
      // full-rate line leaves about 18 entries in the buffer, which it holds,
      // but a second one straight behind it brings some 36 entries more than
      // the core clock takes, and that line is lost.
      record.damaged = line_dense || (line_full_rate && after_late_line);
      line_log[SEGMENT][line_key(frame, active_line)] = record;
    end

    // A late BS of a blanking line: the line period begins with blanking
    // data and keeps its end, so the next BS is on time
    foreach (line_injections[i])
      if (line_injections[i].kind == INJECT_LATE_BS && !line_active) begin
        position = -line_injections[i].position;
        line_length -= line_injections[i].position;
      end
  endfunction

  function automatic void mark_damaged();
    if (line_active && line_log[SEGMENT].exists(line_key(frame, active_line)))
      line_log[SEGMENT][line_key(frame, active_line)].damaged = 1;
  endfunction

  // Produce the next symbol of both lanes
  function automatic void generate_symbol();
    bit control;
    logic [7:0] value [2];
    int kind;
    int key;
    bit drop;
    bit pixel_data;
    bit code_error [2];
    bit disparity_error [2];
    bit as_data [2];
    logic [23:0] step;
    logic [10:0] encoded;
    lane_symbol_t entry;
    int offset;
    int packet;

    control = 0;
    value[0] = 8'h00;
    value[1] = 8'h00;
    kind = EVENT_NONE;
    key = 0;
    drop = 0;
    pixel_data = 0;
    code_error[0] = 0;
    code_error[1] = 0;
    disparity_error[0] = 0;
    disparity_error[1] = 0;
    as_data[0] = 0;
    as_data[1] = 0;

    if (next_symbol >= 0) begin
      if (line_global < 0 || position == line_length)
        start_line(line_global + 1);

      // Symbol of the line period
      if (position < 0) begin
        // Blanking before a late BS
      end else if (position == 0) begin
        control = 1;
        value[0] = (vline == 0 && !line_no_sr) ? SYMBOL_SR : SYMBOL_BS;
        if (vline == 0 && !line_no_sr) begin
          kind = EVENT_SCRAMBLER_RESET;
          key = frame;
        end else if (line_active) begin
          kind = EVENT_LINE_START;
          key = line_key(frame, active_line);
        end
      end else if (position == 1) begin
        value[0] = line_no_video ? {4'd0, 1'b1, 1'b0, 1'(frame % 2), 1'b0} : {6'd0, 1'(frame % 2), !line_active};
        // A source may also turn the parity over at the first active line
        if (parity_at_active && !line_active)
          value[0][1] = !value[0][1];
      end else if (position == 2) begin
        value[0] = 8'(mvid[SEGMENT]);
      end else if (position == 3) begin
        value[0] = 8'h00;
      end else if (position == UNUSED_K_POSITION) begin
        control = 1;
        value[0] = SYMBOL_UNUSED_K;
      end else if ((line_active || line_no_video) && position == be_position) begin
        control = 1;
        value[0] = SYMBOL_BE;
      end else if ((line_active || line_no_video) && position > be_position && bytes_sent < BYTES_PER_LANE) begin
        if (unit_position == 0) begin
          unit_extra = 0;
          if (line_dense)
            unit_data = TRANSFER_UNIT;
          else if (line_full_rate)
            unit_data = FULL_RATE_UNIT_DATA;
          else
            unit_data = spread_unit_data(transfer_unit_data(frame, SEGMENT, active_line, unit));
          if (unit_data > BYTES_PER_LANE - bytes_sent)
            unit_data = BYTES_PER_LANE - bytes_sent;
        end
        // A second BE sits between two data symbols and takes the place of
        // one fill symbol. A unit without room for it passes it on to the
        // same place in the next unit, which keeps its place in the lane word.
        if (extra_be_position >= 0 && position >= extra_be_position
            && (position - extra_be_position) % TRANSFER_UNIT == 0 && unit_position > 0
            && unit_position < unit_data && unit_data <= TRANSFER_UNIT - 3) begin
          control = 1;
          value[0] = SYMBOL_BE;
          unit_extra = 1;
          extra_be_position = -1;
          extra_be_sent[SEGMENT]++;
        end else if (unit_position < unit_data + int'(unit_extra)) begin
          if (bytes_sent % 15 == 0)
            for (int l = 0; l < 2; l++)
              group_bits[l] = lane_group(frame, SEGMENT, active_line, l, bytes_sent / 15);
          for (int l = 0; l < 2; l++)
            value[l] = group_bits[l][119 - 8 * (bytes_sent % 15) -: 8];
          pixel_data = 1;
          bytes_sent++;
          if (bytes_sent == BYTES_PER_LANE && line_active) begin
            kind = EVENT_LINE_END;
            key = line_key(frame, active_line);
          end
        end else if (unit_position == unit_data + int'(unit_extra)) begin
          control = 1;
          value[0] = SYMBOL_FS;
        end else if (unit_position == TRANSFER_UNIT - 1) begin
          control = 1;
          value[0] = SYMBOL_FE;
        end
        unit_position++;
        if (unit_position == TRANSFER_UNIT) begin
          unit_position = 0;
          unit++;
        end
      end else if (vline == msa_vline && position >= MSA_POSITION && position < MSA_POSITION + 18) begin
        offset = position - MSA_POSITION;
        if (offset == 0)
          msa_mvid[SEGMENT][frame] = mvid[SEGMENT];
        if (offset < 2) begin
          control = 1;
          value[0] = SYMBOL_SS;
        end else if (offset == 17) begin
          control = 1;
          value[0] = SYMBOL_SE;
        end else begin
          value[0] = msa_byte(offset - 2, msa_mvid[SEGMENT][frame], NVID, HTOTAL, vtotal(), COLUMNS_PER_SEGMENT,
                              source_vactive);
        end
      end else if (vline == 1 && !line_active && position >= SDP_POSITION && position < SDP_POSITION + SDP_COUNT * SDP_SPACING) begin
        // Secondary-data packets, each starting one symbol later in the word
        offset = (position - SDP_POSITION) % SDP_SPACING;
        packet = (position - SDP_POSITION) / SDP_SPACING;
        if (offset == 0) begin
          control = 1;
          value[0] = SYMBOL_SS;
        end else if (offset == 16) begin
          control = 1;
          value[0] = SYMBOL_SE;
        end else if (offset < 16) begin
          value[0] = sdp_byte(offset - 1, packet,
                              msa_byte(offset - 1, mvid[SEGMENT], NVID, HTOTAL, vtotal(), COLUMNS_PER_SEGMENT,
                                       source_vactive));
        end
      end
      if (!pixel_data)
        value[1] = value[0];

      // Errors asked for by the test
      if (injections[SEGMENT].size() != injections_scanned)
        scan_line_injections();
      foreach (line_injections[i]) begin
        if (line_injections[i].position == position && line_injections[i].kind != INJECT_EXTRA_BE
            && line_injections[i].kind != INJECT_LATE_BS) begin
          case (line_injections[i].kind)
            INJECT_DENSE_LINE, INJECT_NO_VIDEO, INJECT_FULL_RATE_LINE, INJECT_LATE_ACTIVE, INJECT_NO_SR: ;
            INJECT_DROP_CONTROL: drop = 1;
            INJECT_FALSE_BS: begin
              control = 1;
              value[0] = SYMBOL_BS;
              value[1] = SYMBOL_BS;
            end
            INJECT_CODE_ERROR: code_error[line_injections[i].lane] = 1;
            INJECT_DATA_SYMBOL: as_data[line_injections[i].lane] = 1;
            default: disparity_error[line_injections[i].lane] = 1;
          endcase
          // A symbol after the line's last data byte is blanking, and the
          // line is already whole
          if (position == 0 || (position >= BE_POSITION && (pixel_data || bytes_sent < BYTES_PER_LANE)))
            mark_damaged();
        end
      end

      if (position == 0)
        line_silent = (source_stop_ns[SEGMENT] > 0.0 && $realtime >= source_stop_ns[SEGMENT]);
      if (line_silent) begin
        control = 0;
        value[0] = 8'h00;
        value[1] = 8'h00;
        kind = EVENT_NONE;
      end
      if (drop && control) begin
        control = 0;
        value[0] = 8'h00;
        value[1] = 8'h00;
      end
      position++;
    end

    // Scrambling
    step = scrambler_step(scrambler);
    if (control && value[0] == SYMBOL_SR) begin
      scrambler = 16'hFFFF;
    end else begin
      scrambler = step[15:0];
      if (!control) begin
        value[0] = value[0] ^ step[23:16];
        value[1] = value[1] ^ step[23:16];
      end
    end

    // Coding
    for (int l = 0; l < 2; l++) begin
      if (code_error[l]) begin
        entry.code = code_error_symbol(disparity[l]);
        code_errors_sent[SEGMENT][l]++;
      end else if (as_data[l] && control) begin
        // Blanking data in place of the control symbol, scrambled as data
        encoded = code_table[0][disparity[l]][step[23:16]];
        entry.code = encoded[9:0];
        disparity[l] = encoded[10];
      end else if (disparity_error[l]) begin
        // A 6b block of 000111 ends positive and 111000 negative, so the
        // running disparity turns over
        entry.code = disparity_error_symbol(disparity[l]);
        disparity[l] = !disparity[l];
        disparity_errors_sent[SEGMENT][l]++;
      end else begin
        encoded = code_table[control][disparity[l]][value[l]];
        entry.code = encoded[9:0];
        disparity[l] = encoded[10];
      end
      entry.kind = 2'(kind);
      entry.key = 32'(key);
      lane_queue[l].push_back(entry);
    end
    next_symbol++;
  endfunction

  // Symbols of one lane word, logged at the time they reach the pins
  function automatic logic [39:0] next_word(int lane, real pin_time);
    logic [39:0] word;
    lane_symbol_t entry;
    int key;
    frame_record_t sync;
    for (int i = 0; i < 4; i++) begin
      while (lane_queue[lane].size() == 0)
        generate_symbol();
      entry = lane_queue[lane].pop_front();
      word[10 * i +: 10] = entry.code;
      key = int'(entry.key);
      case (int'(entry.kind))
        EVENT_LINE_START:
          if (lane == 0 && line_log[SEGMENT].exists(key))
            line_log[SEGMENT][key].start_time = pin_time;
        EVENT_LINE_END:
          if (line_log[SEGMENT].exists(key)) begin
            line_log[SEGMENT][key].end_lanes = line_log[SEGMENT][key].end_lanes | (1 << lane);
            if (pin_time > line_log[SEGMENT][key].end_time)
              line_log[SEGMENT][key].end_time = pin_time;
          end
        EVENT_SCRAMBLER_RESET: begin
          if (!scrambler_reset_log[SEGMENT].exists(key)) begin
            sync.time_ns = pin_time;
            sync.lane0_time_ns = 0.0;
            sync.lanes = 0;
            scrambler_reset_log[SEGMENT][key] = sync;
          end
          sync = scrambler_reset_log[SEGMENT][key];
          sync.lanes = sync.lanes | (1 << lane);
          if (lane == 0)
            sync.lane0_time_ns = pin_time;
          if (pin_time > sync.time_ns)
            sync.time_ns = pin_time;
          scrambler_reset_log[SEGMENT][key] = sync;
        end
        default: ;
      endcase
    end
    return word;
  endfunction

  // Start inside the stream at a lane 0 edge
  function automatic void start_stream(longint first_edge_count);
    longint first;
    longint start;
    int skew;
    skew = lane1_skew[SEGMENT];
    first = longint'((lane0_phase_ns[SEGMENT] + (real'(first_edge_count) + 0.5) * lane_period_ns[SEGMENT]
                      - (source_origin_ns - segment_lead_ns[SEGMENT])) / symbol_period_ns(SEGMENT));
    start = first - ((skew > 0) ? skew : 0);
    scrambler = 16'hFFFF;
    disparity[0] = 0;
    disparity[1] = 0;
    line_global = -1;
    position = 0;
    line_length = 0;
    if (start < 0) begin
      next_symbol = start;
    end else begin
      line_global = int'(real'(start) / symbols_per_line(SEGMENT));
      while (line_global > 0 && line_first_symbol(line_global) > start)
        line_global--;
      while (line_first_symbol(line_global + 1) <= start)
        line_global++;
      next_symbol = line_first_symbol(line_global);
      line_global--;
      position = 0;
      while (next_symbol < start)
        generate_symbol();
      lane_queue[0].delete();
      lane_queue[1].delete();
    end
    for (int i = 0; i < ((skew > 0) ? skew : 0); i++) begin
      while (lane_queue[0].size() == 0)
        generate_symbol();
      void'(lane_queue[0].pop_front());
    end
    for (int i = 0; i < ((skew < 0) ? -skew : 0); i++) begin
      while (lane_queue[1].size() == 0)
        generate_symbol();
      void'(lane_queue[1].pop_front());
    end
  endfunction

  // Clock edges come from absolute times, so that 300 ppm offsets hold on
  // average, and lane 1 may wander in phase against lane 0 as a slow sine.
  // Spread moves both lanes of the segment alike, as one link's clocks.
  // The lane's data changes on the falling edge, half a period from the
  // capture, in the same process as the clock, so that it takes no time step
  // or wake-up of its own.
  task automatic run_lane(int lane, longint first_edge_count);
    real first_edge;
    real period;
    real amplitude;
    real wander;
    longint edge_count;
    lanes_running++;
    period = lane_period_ns[SEGMENT];
    first_edge = lane0_phase_ns[SEGMENT] + ((lane == 1) ? lane1_phase_ns[SEGMENT] : 0.0);
    amplitude = (lane == 1) ? lane1_wander_ns[SEGMENT] : 0.0;
    edge_count = first_edge_count;
    wander = amplitude * $sin(2.0 * 3.14159265 * real'(edge_count) / real'(WANDER_CLOCKS));
    #(edge_time_ns(SEGMENT, first_edge + wander + real'(edge_count) * period) - $realtime);
    while (sources_configured) begin
      if (lane == 0)
        lane0_clk = 1;
      else
        lane1_clk = 1;
      #(edge_time_ns(SEGMENT, first_edge + wander + (real'(edge_count) + 0.5) * period) - $realtime);
      if (lane == 0) begin
        lane0_clk = 0;
        lane0_data = next_word(0, $realtime);
      end else begin
        lane1_clk = 0;
        lane1_data = next_word(1, $realtime);
      end
      edge_count++;
      if (amplitude != 0.0)
        wander = amplitude * $sin(2.0 * 3.14159265 * real'(edge_count) / real'(WANDER_CLOCKS));
      #(edge_time_ns(SEGMENT, first_edge + wander + real'(edge_count) * period) - $realtime);
    end
    lanes_running--;
  endtask

  function automatic void clear_stream();
    next_symbol = 0;
    line_global = -1;
    line_active = 0;
    injections_scanned = 0;
    line_silent = 0;
    line_dense = 0;
    line_full_rate = 0;
    line_no_video = 0;
    line_no_sr = 0;
    be_position = BE_POSITION;
    group_bits[0] = '0;
    group_bits[1] = '0;
    lane_queue[0].delete();
    lane_queue[1].delete();
  endfunction

  // A run may stop the sources and start them again with other settings. A
  // later start takes up the lane clocks at their old phase, from the second
  // lane 0 edge ahead, so that no edge of lane 1 with its wander lies in the
  // past. It places the stream by real time, which holds only without spread.
  initial begin
    longint first_edge_count;
    lane0_clk = 0;
    lane1_clk = 0;
    lane0_data = 40'd0;
    lane1_data = 40'd0;
    build_code_table();
    forever begin
      clear_stream();
      wait (sources_configured);
      if (link_quiet[SEGMENT / 2])
        wait (0);
      first_edge_count = 0;
      if ($realtime > lane0_phase_ns[SEGMENT])
        first_edge_count = longint'($ceil((clock_time_ns(SEGMENT, $realtime) - lane0_phase_ns[SEGMENT])
                                          / lane_period_ns[SEGMENT])) + 1;
      if (first_edge_count > 0 && spread_fraction[SEGMENT] != 0.0)
        fail($sformatf("source segment %0d started again under spread", SEGMENT));
      start_stream(first_edge_count);
      fork
        run_lane(0, first_edge_count);
        run_lane(1, first_edge_count);
      join_none
      wait (!sources_configured);
      wait (lanes_running == 0);
    end
  end

endmodule
