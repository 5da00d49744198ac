// Unit test of stream_parser, fed through two lane_decoders and two
// lane_descramblers from a source of framed, scrambled and encoded lines,
// for headers, line numbers, line ends, bytes, attributes and framing lock,
// with faults, false BS symbols, lost blanking periods, late BS symbols,
// lane 1 out of step after a reset and line periods under spread
`timescale 1ns / 1ps

module stream_parser_tb;

  localparam int LINE_SYMBOLS = 2397;
  localparam int LINE_BYTES = 1800;
  localparam int BLANK_LINES = 3;
  localparam int ACTIVE_LINES = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aligned = 1'b1;
  logic [39:0] lane0_data = '0;
  logic [39:0] lane1_data = '0;
  logic [39:0] decoded0;
  logic [39:0] decoded1;
  logic [39:0] plain0;
  logic [39:0] plain1;
  logic        lane1_in_step;
  logic        lane1_held = 1'b0;
  logic [2:0]  byte_count;
  logic [31:0] lane0_bytes;
  logic [31:0] lane1_bytes;
  logic        line_start;
  logic [11:0] line_number;
  logic        frame_parity;
  logic        line_end;
  logic [11:0] end_number;
  logic        end_parity;
  logic        msa_valid;
  logic        msa_update;
  logic [23:0] mvid;
  logic [23:0] nvid;
  logic [15:0] htotal;
  logic [15:0] vtotal;
  logic [15:0] hactive;
  logic [15:0] vactive;
  logic        framing_locked;

  lane_decoder u_decoder0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_data            (lane0_data),
    .symbols              (decoded0),
    .code_error_count     (),
    .disparity_error_count()
  );

  lane_decoder u_decoder1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_data            (lane1_data),
    .symbols              (decoded1),
    .code_error_count     (),
    .disparity_error_count()
  );

  lane_descrambler u_descrambler0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .symbols_in (decoded0),
    .symbols_out(plain0),
    .in_step    ()
  );

  lane_descrambler u_descrambler1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .symbols_in (decoded1),
    .symbols_out(plain1),
    .in_step    (lane1_in_step)
  );

  stream_parser dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .aligned       (aligned),
    .lane0_symbols (plain0),
    .lane1_symbols (plain1),
    .lane1_in_step (lane1_in_step && !lane1_held),
    .byte_count    (byte_count),
    .lane0_bytes   (lane0_bytes),
    .lane1_bytes   (lane1_bytes),
    .line_start    (line_start),
    .line_number   (line_number),
    .frame_parity  (frame_parity),
    .line_end      (line_end),
    .end_number    (end_number),
    .end_parity    (end_parity),
    .msa_valid     (msa_valid),
    .msa_update    (msa_update),
    .mvid          (mvid),
    .nvid          (nvid),
    .htotal        (htotal),
    .vtotal        (vtotal),
    .hactive       (hactive),
    .vactive       (vactive),
    .framing_locked(framing_locked)
  );

  always #3.7035 clk = ~clk;

  // 8b/10b encoder from the usual tables of the negative column
  function automatic logic [5:0] six_of(input int x);
    logic [5:0] table6 [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001,
                                6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100,
                                6'b011100, 6'b010111, 6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011,
                                6'b101010, 6'b011010, 6'b111010, 6'b110011, 6'b100110, 6'b010110, 6'b110110,
                                6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table6[x];
  endfunction

  function automatic logic [3:0] four_of(input int y);
    logic [3:0] table4 [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    return table4[y];
  endfunction

  function automatic int ones(input logic [5:0] bits);
    int count = 0;
    for (int b = 0; b < 6; b++) count += int'(bits[b]);
    return count;
  endfunction

  function automatic logic [9:0] assemble(input logic [5:0] six, input logic [3:0] four);
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input logic k, inout logic disparity);
    int         x = int'(value[4:0]);
    int         y = int'(value[7:5]);
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic [9:0] group;
    six = (k && x == 28) ? 6'b001111 : six_of(x);
    if (!(k && x == 28) && disparity && (ones(six) != 3 || x == 7)) six = ~six;
    if (k && x == 28) middle = 1'b1;
    else if (ones(six) > 3) middle = 1'b1;
    else if (ones(six) < 3) middle = 1'b0;
    else middle = disparity;
    if (y == 7 && (k || (!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14))))
      four = middle ? 4'b1000 : 4'b0111;
    else begin
      four = four_of(y);
      if (middle && (ones({2'b00, four}) != 2 || y == 3)) four = ~four;
    end
    group = assemble(six, four);
    if (k && x == 28 && disparity) group = ~group;
    six = {group[0], group[1], group[2], group[3], group[4], group[5]};
    four = {group[6], group[7], group[8], group[9]};
    if (ones({2'b00, four}) > 2 || four == 4'b0011) disparity = 1'b1;
    else if (ones({2'b00, four}) < 2 || four == 4'b1100) disparity = 1'b0;
    else if (ones(six) > 3 || six == 6'b000111) disparity = 1'b1;
    else if (ones(six) < 3 || six == 6'b111000) disparity = 1'b0;
    return group;
  endfunction

  // Source symbols of each lane as {corrupt, k, value}
  logic [9:0] source0 [$];
  logic [9:0] source1 [$];
  logic [15:0] scrambler [2] = '{16'hFFFF, 16'hFFFF};
  logic        disparity [2] = '{1'b0, 1'b0};

  function automatic logic [9:0] line_code(input int lane, input logic [9:0] symbol);
    logic [7:0] value = symbol[7:0];
    logic       k = symbol[8];
    logic [9:0] group;
    if (k && value == 8'h1C) scrambler[lane] = 16'hFFFF;
    else begin
      for (int i = 0; i < 8; i++) begin
        if (!k) value[i] ^= scrambler[lane][15];
        scrambler[lane] = {scrambler[lane][14:0], 1'b0} ^ (scrambler[lane][15] ? 16'h0039 : 16'h0000);
      end
    end
    group = encode(value, k, disparity[lane]);
    // A corrupt symbol is a code group outside the table that leaves the
    // disparity where the real one would have
    if (symbol[9]) group = disparity[lane] ? assemble(6'b111100, 4'b1010) : assemble(6'b000011, 4'b1010);
    return group;
  endfunction

  // Expected lines, their bytes in one queue per lane
  int  expected_number [$];
  bit  expected_parity [$];
  bit  expected_check [$];
  bit  expected_optional [$];
  int  ends_expected_number [$];
  bit  ends_expected_parity [$];
  int  expected_length [$];
  byte expected0 [$];
  byte expected1 [$];
  int  errors = 0;

  // Line period builder
  typedef enum {FAULT_NONE, FAULT_BS, FAULT_LATE, FAULT_VBID, FAULT_BE, FAULT_ALIGN, FAULT_SHORT, FAULT_DATA, FAULT_MSA,
                FAULT_MSA_SHORT, FAULT_MSA_LONG, FAULT_MSA_LANE, FAULT_FILL, FAULT_FALSE_BS,
                FAULT_LATE_FALSE_BS, FAULT_EARLY, FAULT_BS_DATA, FAULT_LATE_ONE} fault_t;

  logic [9:0] build0 [$];
  logic [9:0] build1 [$];

  function automatic void put(input logic [9:0] symbol0, input logic [9:0] symbol1);
    build0.push_back(symbol0);
    build1.push_back(symbol1);
  endfunction

  function automatic void put_control(input logic [7:0] value, input bit corrupt);
    put({corrupt, 1'b1, value}, {corrupt, 1'b1, value});
  endfunction

  function automatic void put_blank(input int count);
    for (int i = 0; i < count; i++) put({2'b00, 8'($urandom())}, {2'b00, 8'($urandom())});
  endfunction

  int frame_parity_bit = 0;
  int pushed = 0;
  int false_position = 0;
  int false_positions [4] = '{0, 0, 0, 0};
  int late_false_symbols = 0;
  int late_symbols = 0;
  int early_symbols = 0;
  int active_index = 0;
  logic [7:0] attributes [15];
  logic [7:0] committed [15];
  int updates_expected = 0;
  bit attributes_pending = 1'b0;

  // A line of PERIOD symbols and EXTRA blank symbols after it, with GAP
  // symbols of blanking ahead of BE (random when negative). Transfer units
  // carry 64 data symbols or UNIT_LEAST to 62.
  task automatic build_line(input bit blank, input bit start_sr, input bit with_msa, input fault_t fault,
                            input int extra = 0, input int gap = -1, input int period = LINE_SYMBOLS,
                            input int unit_least = 52);
    int position;
    int sent;
    int limit;
    int kept;
    bit delivered;
    delivered = fault != FAULT_BS && fault != FAULT_LATE && fault != FAULT_VBID && fault != FAULT_BE
              && fault != FAULT_ALIGN && fault != FAULT_BS_DATA;
    build0.delete();
    build1.delete();

    // BS or SR, VB-ID, Mvid[7:0] and Maud
    if (fault == FAULT_BS_DATA) put({2'b00, 8'hBC}, {2'b00, 8'hBC});
    else put_control(start_sr ? 8'h1C : 8'hBC, fault == FAULT_BS);
    put({fault == FAULT_VBID, 1'b0, 6'b0, 1'(frame_parity_bit), blank},
        {fault == FAULT_VBID, 1'b0, 6'b0, 1'(frame_parity_bit), blank});
    put({2'b00, attributes[2]}, {2'b00, attributes[2]});
    put({2'b00, 8'h00}, {2'b00, 8'h00});

    if (blank) begin
      put_blank($urandom_range(0, 40));
      if (with_msa) begin
        put_control(8'h5C, 1'b0);
        put_control(8'h5C, 1'b0);
        for (int i = 0; i < 15; i++) begin
          if (fault == FAULT_MSA_SHORT && i == 6) continue;
          put({fault == FAULT_MSA && i == 9, 1'b0, attributes[i]},
              {1'b0, 1'b0, (fault == FAULT_MSA_LANE && i == 4) ? ~attributes[i] : attributes[i]});
          if (fault == FAULT_MSA_LONG && i == 11) put({2'b00, attributes[i]}, {2'b00, attributes[i]});
        end
        put_control(8'hFD, 1'b0);
        if (fault == FAULT_NONE || fault == FAULT_VBID) begin
          updates_expected++;
          attributes_pending = 1'b1;
          committed = attributes;
        end
      end
    end else begin
      put_blank(gap < 0 ? $urandom_range(0, 9) : gap);
      put_control(8'hFB, fault == FAULT_BE);
      limit = (fault == FAULT_SHORT) ? $urandom_range(1, LINE_BYTES - 1) : LINE_BYTES;
      kept = limit;
      if (delivered) begin
        expected_number.push_back(active_index);
        expected_parity.push_back(1'(frame_parity_bit));
        expected_check.push_back(fault != FAULT_FILL);
        expected_optional.push_back(fault == FAULT_LATE_ONE);
        expected_length.push_back(limit);
      end
      sent = 0;
      while (sent < limit) begin
        int data;
        data = ($urandom_range(0, 3) == 0) ? 64 : $urandom_range(unit_least, 62);
        if (data > limit - sent) data = limit - sent;
        for (int i = 0; i < data; i++) begin
          byte b0;
          byte b1;
          bit  corrupt;
          b0 = byte'($urandom());
          b1 = byte'($urandom());
          corrupt = fault == FAULT_DATA && $urandom_range(0, 99) == 0;

          // A false BS in place of a data byte, at the word position asked
          // for, ends the line short
          if (fault == FAULT_FALSE_BS && kept == limit && sent >= 600
              && (pushed + build0.size()) % 4 == false_position) begin
            put_control(8'hBC, 1'b0);
            false_positions[false_position]++;
            kept = sent;
            expected_length[$] = kept;
          end
          put({corrupt, 1'b0, b0}, {1'b0, 1'b0, b1});
          if (delivered && sent < kept) begin
            expected0.push_back(corrupt ? 8'h00 : b0);
            expected1.push_back(b1);
          end
          sent++;
        end
        if ((sent < limit || (fault != FAULT_SHORT && $urandom_range(0, 1) == 0)) && data < 63) begin
          put_control(8'hFE, 1'b0);
          put_blank(62 - data);
          put_control(8'hF7, fault == FAULT_FILL && sent > 600 && sent < 700);
        end
      end
      if (fault == FAULT_SHORT) put_control(8'hFE, 1'b0);
      ends_expected_number.push_back(active_index);
      ends_expected_parity.push_back(1'(frame_parity_bit));
      active_index++;
    end

    // Rest of the period, fill after a short line and else blanking, which
    // may hold a false BS LATE_FALSE_SYMBOLS ahead of the next line
    position = build0.size();
    if (position > period) $fatal(1, "line of %0d symbols does not fit", position);
    if (fault == FAULT_SHORT) begin
      for (int i = position; i < period; i++) put({2'b00, 8'h00}, {2'b00, 8'h00});
    end else if (fault == FAULT_LATE_FALSE_BS) begin
      put_blank(period - position - late_false_symbols);
      put_control(8'hBC, 1'b0);
      put_blank(late_false_symbols - 1);
    end else begin
      put_blank(period - position);
    end
    put_blank(extra);
    foreach (build0[i]) begin
      source0.push_back(build0[i]);
      source1.push_back(build1[i]);
    end
    pushed += build0.size();
  endtask

  task automatic new_attributes();
    for (int i = 0; i < 15; i++) attributes[i] = 8'($urandom());
    attributes[14] = 8'h00;
  endtask

  // Line lengths under a triangular down-spread of the lane clock
  // The source's line time is fixed in its own pixel time, so a line holds
  // the symbols that the spread clock sends in that time, and each BS goes
  // out at the first symbol at or after its line's start.
  localparam real SYMBOL_RATE = 540.0e6;
  localparam real LINE_TIME = 1.0 / (120.0 * 2166.0);

  bit  spread_on = 1'b0;
  real spread = 0.0;
  real spread_rate = 30.0e3;
  real spread_phase = 0.0;
  int  spread_line = 0;

  // Time integral of a triangle from 0 to 1 and back over one cycle
  function automatic real triangle_area(input real cycles);
    real whole;
    real part;
    whole = $floor(cycles);
    part = cycles - whole;
    return 0.5 * whole + ((part < 0.5) ? part * part : 2.0 * part - part * part - 0.5);
  endfunction

  function automatic longint symbols_sent(input int line);
    real seconds;
    real lost;
    seconds = line * LINE_TIME;
    lost = spread * (triangle_area(spread_rate * seconds + spread_phase) - triangle_area(spread_phase)) / spread_rate;
    return longint'($ceil(SYMBOL_RATE * (seconds - lost)));
  endfunction

  function automatic int line_period();
    int period;
    if (!spread_on) return LINE_SYMBOLS;
    period = int'(symbols_sent(spread_line + 1) - symbols_sent(spread_line));
    spread_line++;
    return period;
  endfunction

  // One frame of blanking lines, one of them with the attributes, and active
  // lines. A late line comes 4 clocks after its time, an early one
  // EARLY_SYMBOLS before it, with the later lines on its new time, and a
  // misaligned one starts with an SR. A line late by LATE_SYMBOLS alone
  // leaves the next line on its usual time. With NEW_PARITY the parity
  // changes at the first active line, which follows SHIFT more symbols of
  // blanking and has its BE right after Maud.
  task automatic build_frame(input fault_t fault, input int fault_line, input bit sr_every_line,
                             input bit new_parity = 1'b0, input int shift = 0);
    if (!new_parity) frame_parity_bit ^= 1;
    active_index = 0;
    new_attributes();
    for (int l = 0; l < BLANK_LINES + ACTIVE_LINES; l++) begin
      bit     blank;
      fault_t line_fault;
      int     extra;
      blank = l < BLANK_LINES;
      line_fault = (l == fault_line) ? fault : FAULT_NONE;
      extra = (fault == FAULT_LATE && l == fault_line - 1) ? 16 : 0;
      if (fault == FAULT_LATE_ONE && l == fault_line - 1) extra = late_symbols;
      if (new_parity && l == BLANK_LINES - 1) extra = shift;
      if (new_parity && l == BLANK_LINES) frame_parity_bit ^= 1;
      build_line(blank, sr_every_line || l == 0 || line_fault == FAULT_ALIGN, l == 1, line_fault, extra,
                 (new_parity && l == BLANK_LINES) ? 0 : -1,
                 line_period() - ((fault == FAULT_EARLY && l == fault_line - 1) ? early_symbols : 0)
                  - ((fault == FAULT_LATE_ONE && l == fault_line) ? late_symbols : 0),
                 spread_on ? 60 : 52);
    end
  endtask

  // Blank line periods keep the stream going between the steps of the test
  bit idle = 1'b0;

  always @(negedge clk) begin
    logic [39:0] word0;
    logic [39:0] word1;
    if (source0.size() < 4) begin
      build_line(1'b1, 1'b0, 1'b0, FAULT_NONE, 0, -1, line_period());
      idle = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      word0[10*i+:10] = line_code(0, source0.pop_front());
      word1[10*i+:10] = line_code(1, source1.pop_front());
    end
    lane0_data <= word0;
    lane1_data <= word1;
  end

  // Output collection
  int  collected_number [$];
  bit  collected_parity [$];
  int  collected_start [$];
  byte collected0 [$];
  byte collected1 [$];
  int  updates_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (line_start) begin
        collected_number.push_back(int'(line_number));
        collected_parity.push_back(frame_parity);
        collected_start.push_back(collected0.size());
      end
      if (byte_count > 3'd4) begin
        errors++;
        $display("byte count %0d", byte_count);
      end
      if (byte_count != 0 && collected_start.size() == 0) begin
        errors++;
        $display("bytes before any header");
      end
      for (int k = 0; k < int'(byte_count); k++) begin
        collected0.push_back(byte'(lane0_bytes[8*k+:8]));
        collected1.push_back(byte'(lane1_bytes[8*k+:8]));
      end
      if (msa_update) updates_seen++;
    end
  end

  task automatic clear_lines();
    expected_number.delete();
    expected_parity.delete();
    expected_check.delete();
    expected_optional.delete();
    expected_length.delete();
    expected0.delete();
    expected1.delete();
    collected_number.delete();
    collected_parity.delete();
    collected_start.delete();
    collected0.delete();
    collected1.delete();
  endtask

  // Lines delivered against lines expected, in order. An optional line that
  // was not delivered is passed over.
  task automatic compare_lines(input string step);
    int count;
    int expected_start;
    int e;
    int l;
    count = collected_number.size();
    $display("%s: %0d lines delivered", step, count);
    expected_start = 0;
    e = 0;
    for (l = 0; l < count; l++) begin
      int length;
      while (e < expected_number.size() && expected_optional[e]
             && (collected_number[l] != expected_number[e] || collected_parity[l] != expected_parity[e])) begin
        expected_start += expected_length[e];
        e++;
      end
      if (e == expected_number.size()) break;
      length = ((l + 1 < count) ? collected_start[l+1] : collected0.size()) - collected_start[l];
      if (collected_number[l] != expected_number[e] || collected_parity[l] != expected_parity[e]) begin
        errors++;
        $display("%s: line %0d is number %0d parity %0d, expected %0d parity %0d", step, l, collected_number[l],
                 collected_parity[l], expected_number[e], expected_parity[e]);
      end
      if (expected_check[e]) begin
        if (length != expected_length[e]) begin
          errors++;
          $display("%s: line %0d has %0d bytes, expected %0d", step, l, length, expected_length[e]);
        end else begin
          for (int b = 0; b < length; b++) begin
            if (collected0[collected_start[l] + b] != expected0[expected_start + b]
                || collected1[collected_start[l] + b] != expected1[expected_start + b]) begin
              errors++;
              $display("%s: line %0d byte %0d differs", step, l, b);
              break;
            end
          end
        end
      end
      expected_start += expected_length[e];
      e++;
    end
    while (e < expected_number.size() && expected_optional[e]) e++;
    if (l != count || e != expected_number.size()) begin
      errors++;
      $display("%s: %0d lines delivered, %0d expected", step, count, expected_number.size());
    end
    clear_lines();
  endtask

  task automatic wait_sent();
    idle = 1'b0;
    wait (idle);
    repeat (20) @(posedge clk);
  endtask

  task automatic check_attributes(input string step);
    if (updates_seen != updates_expected) begin
      errors++;
      $display("%s: %0d attribute updates, expected %0d", step, updates_seen, updates_expected);
    end
    if (attributes_pending && (mvid != {committed[0], committed[1], committed[2]} ||
        nvid != {committed[3], committed[4], committed[5]} || htotal != {committed[6], committed[7]} ||
        vtotal != {committed[8], committed[9]} || hactive != {committed[10], committed[11]} ||
        vactive != {committed[12], committed[13]} || !msa_valid)) begin
      errors++;
      $display("%s: attributes %h %h %h %h %h %h", step, mvid, nvid, htotal, vtotal, hactive, vactive);
    end
  endtask

  // Lanes misaligned for the one clock that carries the VB-ID after the
  // second SR since arming
  bit misalign_armed = 1'b0;
  int misalign_count = 0;

  always @(negedge clk) begin
    if (misalign_armed) begin
      int position;
      position = -1;
      for (int i = 0; i < 4; i++) begin
        if (plain0[10*i+:10] == {2'b01, 8'h1C}) begin
          misalign_count++;
          position = i;
        end
      end
      if (misalign_count == 2) begin
        misalign_armed = 1'b0;
        if (position == 3) @(negedge clk);
        aligned <= 1'b0;
        @(negedge clk);
        aligned <= 1'b1;
      end
    end
  end

  // Line ends in the steps that lose no line: each must name the line whose
  // header came last, and each header but the first must follow the end of
  // the line before
  bit check_ends = 1'b0;
  int last_number = -1;
  bit last_parity = 1'b0;
  bit ended = 1'b0;
  bit header_seen = 1'b0;
  int stray_ends = 0;

  always @(posedge clk) begin
    if (rst_n && line_end && check_ends) begin
      if (ended || int'(end_number) != last_number || end_parity != last_parity) begin
        stray_ends++;
        $display("end of line %0d parity %0d after the header of line %0d parity %0d%s", end_number, end_parity,
                 last_number, last_parity, ended ? ", which had ended" : "");
      end
      ended = 1'b1;
    end
    if (rst_n && line_start) begin
      if (check_ends && header_seen && !ended) begin
        stray_ends++;
        $display("header of line %0d parity %0d with no end of line %0d parity %0d before it", line_number,
                 frame_parity, last_number, last_parity);
      end
      header_seen = check_ends;
      last_number = int'(line_number);
      last_parity = frame_parity;
      ended = 1'b0;
    end
  end

  // Every line end, for the steps that lose a line
  int ends_number [$];
  bit ends_parity [$];
  bit lost_parity = 1'b0;
  bit lost_ended = 1'b0;

  always @(posedge clk) begin
    if (rst_n && line_end) begin
      ends_number.push_back(int'(end_number));
      ends_parity.push_back(end_parity);
    end
  end

  task automatic check_stray_ends(input string step);
    if (stray_ends != 0) begin
      errors++;
      $display("%s: %0d line ends out of place or missing", step, stray_ends);
    end
    stray_ends = 0;
  endtask

  // Missed line periods, and the worst distance in clocks of a start from
  // its expected time
  int misses = 0;
  int worst_error = 0;

  always @(posedge clk) begin
    if (rst_n && dut.missed) misses++;
    if (rst_n && dut.armed && |dut.is_start) begin
      if (dut.countdown > worst_error) worst_error = dut.countdown;
      if (-dut.countdown > worst_error) worst_error = -dut.countdown;
    end
  end

  // Framing lock over a stretch of time
  int locked_clocks = 0;
  int unlocked_clocks = 0;

  always @(posedge clk) begin
    if (framing_locked) locked_clocks++;
    else unlocked_clocks++;
  end

  // Six frames at one spread after a lane reset, the last four checked. A
  // missed period loses its line, so lines are compared only where none
  // may be missed. ERROR_LIMIT bounds the distance of a start from its
  // expected time.
  task automatic spread_case(input real fraction, input real rate, input real phase, input bit misses_expected,
                             input int error_limit);
    string step;
    step = $sformatf("spread %.1f%% at %0.0f kHz from phase %.2f", 100.0 * fraction, rate / 1.0e3, phase);
    wait_sent();
    spread_on = 1'b1;
    spread = fraction;
    spread_rate = rate;
    spread_phase = phase;
    spread_line = 0;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    build_frame(FAULT_NONE, -1, 1'b1);
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    clear_lines();
    misses = 0;
    worst_error = 0;
    unlocked_clocks = 0;
    stray_ends = 0;
    check_ends = !misses_expected;
    repeat (4) build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_ends = 1'b0;
    $display("%s: %0d periods missed, worst error %0d clocks", step, misses, worst_error);
    if (misses_expected) begin
      if (misses == 0) begin
        errors++;
        $display("%s: no period missed, expected some", step);
      end
      clear_lines();
    end else begin
      if (misses != 0 || unlocked_clocks != 0 || worst_error > error_limit) begin
        errors++;
        $display("%s: %0d periods missed, framing unlocked for %0d clocks, a start %0d clocks off, expected at most %0d",
                 step, misses, unlocked_clocks, worst_error, error_limit);
      end
      compare_lines(step);
      check_stray_ends(step);
    end
  endtask

  // Every active line ends once and in order, lost or not
  task automatic check_all_ends(input string step);
    int count;
    count = ends_number.size();
    if (count != ends_expected_number.size()) begin
      errors++;
      $display("%s: %0d line ends, expected %0d", step, count, ends_expected_number.size());
    end
    for (int k = 0; k < count && k < ends_expected_number.size(); k++) begin
      if (ends_number[k] != ends_expected_number[k] || ends_parity[k] != ends_expected_parity[k]) begin
        errors++;
        $display("%s: end %0d of line %0d parity %0d, expected line %0d parity %0d", step, k, ends_number[k],
                 ends_parity[k], ends_expected_number[k], ends_expected_parity[k]);
        break;
      end
    end
    ends_number.delete();
    ends_parity.delete();
    ends_expected_number.delete();
    ends_expected_parity.delete();
  endtask

  // The BS of one line of each of five frames late by 12 to 16 symbols,
  // while the next BS keeps its usual time. A BS more than 2 clocks late
  // counts a missed period, so a late active line may be lost, but every
  // other line keeps its number and place, every active line ends, and the
  // framing lock holds. Under spread the lanes are reset first, as in the
  // spread cases.
  task automatic late_case(input real fraction, input int line);
    string step;
    if (line < BLANK_LINES) step = $sformatf("late BS of blanking line %0d at %.1f%% spread", line, 100.0 * fraction);
    else step = $sformatf("late BS of active line %0d at %.1f%% spread", line - BLANK_LINES, 100.0 * fraction);
    wait_sent();
    if (fraction > 0.0) begin
      spread_on = 1'b1;
      spread = fraction;
      spread_rate = 33.0e3;
      spread_phase = 0.0;
      spread_line = 0;
      rst_n = 1'b0;
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      build_frame(FAULT_NONE, -1, 1'b1);
      build_frame(FAULT_NONE, -1, 1'b0);
      wait_sent();
    end
    clear_lines();
    ends_number.delete();
    ends_parity.delete();
    ends_expected_number.delete();
    ends_expected_parity.delete();
    misses = 0;
    unlocked_clocks = 0;
    for (int late = 12; late <= 16; late++) begin
      late_symbols = late;
      build_frame(FAULT_LATE_ONE, line, 1'b0);
    end
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    $display("%s: %0d periods missed", step, misses);
    compare_lines(step);
    check_all_ends(step);
    if (unlocked_clocks != 0 || misses > 5 || (fraction == 0.0 && misses != 5)) begin
      errors++;
      $display("%s: %0d periods missed, framing unlocked for %0d clocks, expected %s5 and none", step, misses,
               unlocked_clocks, (fraction == 0.0) ? "" : "at most ");
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // First frames for lock, numbered from the first blanking on
    build_frame(FAULT_NONE, -1, 1'b1);
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    if (!framing_locked) begin
      errors++;
      $display("no framing lock after two frames");
    end
    check_attributes("start");
    compare_lines("start");

    // Clean frames with every placement of the control symbols
    unlocked_clocks = 0;
    repeat (6) build_frame(FAULT_NONE, -1, 1'b0);
    for (int shift = 0; shift < 4; shift++) build_frame(FAULT_NONE, -1, 1'b0, 1'b1, shift);
    wait_sent();
    check_attributes("clean");
    compare_lines("clean");
    if (unlocked_clocks != 0) begin
      errors++;
      $display("framing lock lost on clean frames");
    end

    // One fault a frame, where a single missed BS keeps the lock
    build_frame(FAULT_SHORT, 4, 1'b0);
    build_frame(FAULT_BS, 5, 1'b0);
    build_frame(FAULT_VBID, 3, 1'b0);
    build_frame(FAULT_BE, 6, 1'b0);
    build_frame(FAULT_DATA, 7, 1'b0);
    build_frame(FAULT_MSA, 1, 1'b0);
    build_frame(FAULT_MSA_SHORT, 1, 1'b0);
    build_frame(FAULT_MSA_LONG, 1, 1'b0);
    build_frame(FAULT_MSA_LANE, 1, 1'b0);
    build_frame(FAULT_FILL, 5, 1'b0);
    build_frame(FAULT_BS, 3, 1'b0);
    build_frame(FAULT_SHORT, 7, 1'b0);
    build_frame(FAULT_LATE, 5, 1'b0);
    build_frame(FAULT_LATE, 3, 1'b0);
    wait_sent();
    misalign_count = 0;
    misalign_armed = 1'b1;
    build_frame(FAULT_ALIGN, 5, 1'b0);
    wait_sent();
    check_attributes("faults");
    compare_lines("faults");
    if (unlocked_clocks != 0) begin
      errors++;
      $display("framing lock lost on single faults");
    end

    // Two missed BS in a row lose the lock, and two on time regain it
    frame_parity_bit ^= 1;
    active_index = 0;
    new_attributes();
    // Lines of a whole number of clocks here, so that the BS after the
    // misses is exactly 2 clocks late
    build_line(1'b1, 1'b1, 1'b0, FAULT_NONE, 0, -1, 2400);
    build_line(1'b1, 1'b0, 1'b1, FAULT_NONE, 0, -1, 2400);
    build_line(1'b1, 1'b0, 1'b0, FAULT_NONE, 0, -1, 2400);
    build_line(1'b0, 1'b0, 1'b0, FAULT_NONE, 0, -1, 2400);
    build_line(1'b0, 1'b0, 1'b0, FAULT_NONE, 0, -1, 2400);
    build_line(1'b0, 1'b0, 1'b0, FAULT_BS, 0, -1, 2400);
    build_line(1'b0, 1'b0, 1'b0, FAULT_BS, 8, -1, 2400);
    build_line(1'b0, 1'b0, 1'b0, FAULT_NONE, 0, -1, 2400);
    build_line(1'b0, 1'b0, 1'b0, FAULT_NONE, 0, -1, 2400);
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("misses");
    compare_lines("misses");
    if (unlocked_clocks == 0 || unlocked_clocks > 2 * LINE_SYMBOLS / 4 + 20) begin
      errors++;
      $display("framing unlocked for %0d clocks after two missed BS", unlocked_clocks);
    end
    if (!framing_locked) begin
      errors++;
      $display("framing lock not regained");
    end

    // Lanes not aligned for a while, and the lines it touches not checked
    build_frame(FAULT_NONE, -1, 1'b0);
    build_frame(FAULT_NONE, -1, 1'b0);
    fork
      begin
        repeat (3 * LINE_SYMBOLS / 4 + 100) @(posedge clk);
        aligned <= 1'b0;
        repeat (40) @(posedge clk);
        aligned <= 1'b1;
      end
    join_none
    wait_sent();
    clear_lines();
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("aligned");
    compare_lines("aligned");

    // A false BS in an active line at each word position, which ends that
    // line short and leaves the count and the framing lock alone
    unlocked_clocks = 0;
    for (int w = 0; w < 4; w++) begin
      false_position = w;
      build_frame(FAULT_FALSE_BS, BLANK_LINES + 1 + w % ACTIVE_LINES, 1'b0);
    end
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("false BS");
    compare_lines("false BS");
    foreach (false_positions[w]) begin
      if (false_positions[w] != 1) begin
        errors++;
        $display("false BS: %0d at word position %0d, expected 1", false_positions[w], w);
      end
    end
    if (unlocked_clocks != 0) begin
      errors++;
      $display("framing lock lost on false BS symbols");
    end

    // A false BS in the last 8 clocks of a line, in the window or ahead of
    // it, at the end of the last blanking line and of each active line.
    // Each line is whole by then, so every line must come with its number.
    check_ends = 1'b1;
    stray_ends = 0;
    for (int k = 0; k < 12; k++) begin
      late_false_symbols = 3 + 5 * (k % 6) + k / 6;
      build_frame(FAULT_LATE_FALSE_BS, BLANK_LINES - 1 + k % (ACTIVE_LINES + 1), 1'b0);
    end
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("late false BS");
    compare_lines("late false BS");
    check_stray_ends("late false BS");
    if (unlocked_clocks != 0) begin
      errors++;
      $display("framing lock lost on late false BS symbols");
    end

    // A source whose line starts move 3 to 8 clocks earlier, which costs no
    // line and keeps the lock
    for (int k = 0; k < 6; k++) begin
      early_symbols = 12 + 4 * k - k % 4;
      build_frame(FAULT_EARLY, BLANK_LINES + k % ACTIVE_LINES, 1'b0);
    end
    misses = 0;
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    compare_lines("early lines");
    check_stray_ends("early lines");
    if (unlocked_clocks != 0 || misses != 0) begin
      errors++;
      $display("early lines: %0d periods missed, framing unlocked for %0d clocks", misses, unlocked_clocks);
    end

    // A code error on the VB-ID of each blanking line in turn, which costs
    // no active line
    for (int l = 0; l < BLANK_LINES; l++) build_frame(FAULT_VBID, l, 1'b0);
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("blanking VB-ID");
    compare_lines("blanking VB-ID");
    check_stray_ends("blanking VB-ID");

    // The BS of the last blanking line lost on both lanes, by a code error or
    // by a data symbol, or 4 clocks late, which costs no active line
    build_frame(FAULT_BS, BLANK_LINES - 1, 1'b0);
    build_frame(FAULT_BS_DATA, BLANK_LINES - 1, 1'b0);
    build_frame(FAULT_LATE, BLANK_LINES - 1, 1'b0);
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("lost blanking BS");
    compare_lines("lost blanking BS");
    check_stray_ends("lost blanking BS");
    check_ends = 1'b0;
    late_case(0.0, BLANK_LINES - 1);
    late_case(0.0, BLANK_LINES + 2);

    // The BS of the last active line and the next one both lost. The lost
    // line must still get its end, and the next frame keeps its numbers.
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    clear_lines();
    ends_number.delete();
    ends_parity.delete();
    frame_parity_bit ^= 1;
    active_index = 0;
    new_attributes();
    build_line(1'b1, 1'b1, 1'b0, FAULT_NONE);
    build_line(1'b1, 1'b0, 1'b1, FAULT_NONE);
    build_line(1'b1, 1'b0, 1'b0, FAULT_NONE);
    for (int l = 0; l < ACTIVE_LINES - 1; l++) build_line(1'b0, 1'b0, 1'b0, FAULT_NONE);
    build_line(1'b0, 1'b0, 1'b0, FAULT_BS);
    lost_parity = frame_parity_bit;
    frame_parity_bit ^= 1;
    active_index = 0;
    new_attributes();
    build_line(1'b1, 1'b0, 1'b0, FAULT_BS);
    build_line(1'b1, 1'b1, 1'b1, FAULT_NONE);
    build_line(1'b1, 1'b0, 1'b0, FAULT_NONE);
    for (int l = 0; l < ACTIVE_LINES; l++) build_line(1'b0, 1'b0, 1'b0, FAULT_NONE);
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("last line lost");
    compare_lines("last line lost");
    lost_ended = 1'b0;
    foreach (ends_number[k]) begin
      if (ends_number[k] >= ACTIVE_LINES - 1 && ends_parity[k] == lost_parity) lost_ended = 1'b1;
    end
    if (!lost_ended) begin
      errors++;
      $display("last line lost: no end of line %0d parity %0d", ACTIVE_LINES - 1, lost_parity);
    end

    // Lane 1 out of step after a reset. Lane 0 takes every SR, and with SRs
    // on every line the blanking VB-IDs come at every word position, but no
    // line and no attribute set may be taken until lane 1 is in step.
    rst_n = 1'b0;
    lane1_held = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    updates_seen = 0;
    clear_lines();
    build_frame(FAULT_NONE, -1, 1'b1);
    build_line(1'b1, 1'b1, 1'b0, FAULT_NONE);
    build_frame(FAULT_NONE, -1, 1'b1);
    wait_sent();
    if (collected_number.size() != 0 || updates_seen != 0) begin
      errors++;
      $display("lane 1 held: %0d lines delivered and %0d attribute updates, expected none", collected_number.size(),
               updates_seen);
    end
    clear_lines();
    lane1_held = 1'b0;
    updates_seen = 0;
    updates_expected = 0;
    attributes_pending = 1'b0;
    build_frame(FAULT_NONE, -1, 1'b0);
    wait_sent();
    check_attributes("lane 1 in step");
    compare_lines("lane 1 in step");

    // Lane reset in mid-line, after which nothing comes before the next blanking
    build_frame(FAULT_NONE, -1, 1'b1);
    repeat (5 * LINE_SYMBOLS / 4 + 37) @(posedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    updates_seen = 0;
    updates_expected = 0;
    attributes_pending = 1'b0;
    clear_lines();
    build_frame(FAULT_NONE, -1, 1'b1);
    wait_sent();
    check_attributes("reset");
    compare_lines("reset");

    // Line periods under a triangular down-spread, at the specified 0.5% and
    // at 1.0% at several phases of the modulation, with no period missed and
    // each start within 1 clock of its expected time at 0.5%. At 2.0%
    // periods must be missed, which shows that the case can fail.
    spread_case(0.005, 30.0e3, 0.0, 1'b0, 1);
    spread_case(0.005, 30.0e3, 0.25, 1'b0, 1);
    spread_case(0.005, 30.0e3, 0.5, 1'b0, 1);
    spread_case(0.005, 30.0e3, 0.75, 1'b0, 1);
    spread_case(0.005, 33.0e3, 0.0, 1'b0, 1);
    spread_case(0.005, 33.0e3, 0.25, 1'b0, 1);
    spread_case(0.005, 33.0e3, 0.5, 1'b0, 1);
    spread_case(0.005, 33.0e3, 0.75, 1'b0, 1);
    spread_case(0.010, 33.0e3, 0.1, 1'b0, 2);
    spread_case(0.010, 33.0e3, 0.6, 1'b0, 2);
    spread_case(0.020, 33.0e3, 0.3, 1'b1, 0);
    late_case(0.005, BLANK_LINES - 1);
    late_case(0.005, BLANK_LINES + 2);
    spread_on = 1'b0;

    $display("attribute updates %0d", updates_seen);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("FAIL");
    $finish;
  end

endmodule
