// Reference model of the Yamdrok-MSO block for the top-level testbench
package mso_model_pkg;

  // Geometry
  localparam int SEGMENTS = 4;
  localparam int PAIRS_PER_LINE = 480;
  localparam int COLUMNS_PER_SEGMENT = 960;
  localparam int BYTES_PER_LANE = 1800;
  localparam int TRANSFER_UNIT = 64;
  localparam int LINE_START_LATENCY = 7;

  // Control symbols, value with the K flag
  localparam logic [7:0] SYMBOL_BS = 8'hBC;
  localparam logic [7:0] SYMBOL_SR = 8'h1C;
  localparam logic [7:0] SYMBOL_BE = 8'hFB;
  localparam logic [7:0] SYMBOL_FS = 8'hFE;
  localparam logic [7:0] SYMBOL_FE = 8'hF7;
  localparam logic [7:0] SYMBOL_SS = 8'h5C;
  localparam logic [7:0] SYMBOL_SE = 8'hFD;
  localparam logic [7:0] SYMBOL_UNUSED_K = 8'hDC;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PLL_TRIM = 12'h014;
  localparam logic [11:0] REG_LINE_PERIOD = 12'h018;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] REG_FR_LINE_PERIOD = 12'h020;
  localparam logic [11:0] REG_FR_FRAME_LINES = 12'h024;
  localparam logic [11:0] REG_VACTIVE = 12'h028;
  localparam logic [11:0] REG_LOCK_DELAY = 12'h02C;
  localparam logic [11:0] REG_MIN_LINE_PERIOD = 12'h030;
  localparam logic [11:0] REG_LINE_TIMEOUT = 12'h034;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h038;
  localparam logic [11:0] REG_SCANOUT_CRC0 = 12'h040;
  localparam logic [11:0] REG_SEGMENT_STATUS = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D534F01;

  // CTRL fields
  localparam logic [31:0] CTRL_FREERUN = 32'h0000_0001;
  localparam logic [31:0] CTRL_SEG_ENABLE_ALL = 32'h0000_00F0;
  localparam logic [31:0] CTRL_COMMIT = 32'h0000_0100;
  localparam logic [31:0] CTRL_ERROR_CLEAR = 32'h0000_0200;

  // IRQ_STATUS bits
  localparam int IRQ_FRAME_START = 0;
  localparam int IRQ_LINE_OVERFLOW = 1;
  localparam int IRQ_LINE_TIMEOUT = 2;
  localparam int IRQ_SEGMENT_ERROR = 3;
  localparam int IRQ_PARITY_ERROR = 4;
  localparam int IRQ_LOCK_CHANGE = 5;
  localparam int IRQ_MODE_CHANGE = 6;

  // Segment status words
  localparam int STATUS_STATE = 0;
  localparam int STATUS_MVID = 1;
  localparam int STATUS_NVID = 2;
  localparam int STATUS_RATE = 3;
  localparam int STATUS_CRC_R = 4;
  localparam int STATUS_CRC_G = 5;
  localparam int STATUS_CRC_B = 6;
  localparam int STATUS_LANE0_ERRORS = 7;
  localparam int STATUS_LANE1_ERRORS = 8;
  localparam int STATUS_MSA_TOTAL = 9;
  localparam int STATUS_MSA_ACTIVE = 10;
  localparam int STATUS_COUNTS = 11;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum int {
    LINE_SOURCE,
    LINE_BLANK,
    LINE_PATTERN
  } line_kind_t;

  // Register reset values and access
  function automatic bit register_exists(logic [11:0] address);
    if (address[1:0] != 2'd0)
      return 0;
    if (address <= REG_OVERFLOW_COUNT)
      return 1;
    if (address >= REG_SCANOUT_CRC0 && address <= 12'h04C)
      return 1;
    if (address >= REG_SEGMENT_STATUS && address <= 12'h1FC)
      return 1;
    return 0;
  endfunction

  function automatic logic [31:0] register_reset_value(logic [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CTRL: return 32'h0000_00F0;
      REG_STATUS: return 32'h0000_0001;
      REG_PLL_TRIM: return 32'h0000_8000;
      REG_FR_LINE_PERIOD: return 32'd500;
      REG_FR_FRAME_LINES: return 32'd2166;
      REG_VACTIVE: return 32'd2160;
      REG_LOCK_DELAY: return 32'd8;
      REG_MIN_LINE_PERIOD: return 32'd490;
      REG_LINE_TIMEOUT: return 32'd4000;
      default: return 32'd0;
    endcase
  endfunction

  // Bits that software can write and read back
  function automatic logic [31:0] register_write_mask(logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_00F1;
      REG_IRQ_ENABLE: return 32'h0000_007F;
      REG_PLL_TRIM: return 32'h0000_FFFF;
      REG_FR_LINE_PERIOD: return 32'h0000_0FFF;
      REG_FR_FRAME_LINES: return 32'h0000_0FFF;
      REG_VACTIVE: return 32'h0000_0FFF;
      REG_LOCK_DELAY: return 32'h0000_001F;
      REG_MIN_LINE_PERIOD: return 32'h0000_0FFF;
      REG_LINE_TIMEOUT: return 32'h0000_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobes);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobes[i])
        result[8*i +: 8] = new_value[8*i +: 8];
    return result;
  endfunction

  // Effective timing values
  function automatic int effective_line_period(int value);
    return (value < 490) ? 490 : value;
  endfunction

  function automatic int effective_lock_delay(int value);
    return (value > 16) ? 16 : value;
  endfunction

  // Source image
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [29:0] source_pixel(int frame, int segment, int line, int column);
    logic [31:0] h;
    h = mix32(32'(frame) * 32'h9E3779B1 + 32'(segment) * 32'h3C6EF372);
    h = mix32(h ^ (32'(line) << 12) ^ 32'(column));
    return h[29:0];
  endfunction

  // Free-run pattern, R in bits 29:20
  function automatic logic [29:0] pattern_pixel(int segment, int line, int column);
    logic [11:0] panel_column;
    logic [9:0] c;
    logic [9:0] l;
    panel_column = 12'(COLUMNS_PER_SEGMENT * segment + column);
    c = panel_column[9:0];
    l = 10'(line);
    return {c, l, c ^ l};
  endfunction

  function automatic logic [59:0] expected_pair(line_kind_t kind, int frame, int segment, int line, int pair_index);
    case (kind)
      LINE_SOURCE:
        return {source_pixel(frame, segment, line, 2 * pair_index + 1), source_pixel(frame, segment, line, 2 * pair_index)};
      LINE_PATTERN:
        return {pattern_pixel(segment, line, 2 * pair_index + 1), pattern_pixel(segment, line, 2 * pair_index)};
      default:
        return 60'd0;
    endcase
  endfunction

  // Scanout CRC-32, bit 59 first
  function automatic logic [31:0] crc32_pair(logic [31:0] crc, logic [59:0] pair);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int i = 59; i >= 0; i--) begin
      feedback = next[31] ^ pair[i];
      next = {next[30:0], 1'b0};
      if (feedback)
        next = next ^ 32'h04C11DB7;
    end
    return next;
  endfunction

  // Segment CRC-16 of one 10-bit component, bit 9 first
  function automatic logic [15:0] crc16_component(logic [15:0] crc, logic [9:0] value);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int i = 9; i >= 0; i--) begin
      feedback = next[15] ^ value[i];
      next = {next[14:0], 1'b0};
      if (feedback)
        next = next ^ 16'h8005;
    end
    return next;
  endfunction

  // CRC-16 of R, G and B, as {B, G, R}, run on over some lines of a frame
  function automatic logic [47:0] segment_crc_lines(logic [47:0] crc, int frame, int segment, int first, int last);
    logic [15:0] crc_r;
    logic [15:0] crc_g;
    logic [15:0] crc_b;
    logic [29:0] pixel;
    {crc_b, crc_g, crc_r} = crc;
    for (int line = first; line <= last; line++)
      for (int column = 0; column < COLUMNS_PER_SEGMENT; column++) begin
        pixel = source_pixel(frame, segment, line, column);
        crc_r = crc16_component(crc_r, pixel[29:20]);
        crc_g = crc16_component(crc_g, pixel[19:10]);
        crc_b = crc16_component(crc_b, pixel[9:0]);
      end
    return {crc_b, crc_g, crc_r};
  endfunction

  // Over one whole frame of a segment
  function automatic logic [47:0] segment_frame_crc(int frame, int segment, int lines);
    return segment_crc_lines(48'd0, frame, segment, 0, lines - 1);
  endfunction

  // Pair rate 2*Mvid/Nvid with 16 fraction bits, rounded down
  function automatic logic [16:0] pair_rate(int mvid, int nvid);
    longint numerator;
    if (nvid == 0)
      return 17'd0;
    numerator = longint'(mvid) * 2 * 65536;
    return 17'(numerator / nvid);
  endfunction

  // Eight scrambler steps of x^16 + x^5 + x^4 + x^3 + 1, returned as {key, next state}
  function automatic logic [23:0] scrambler_step(logic [15:0] state);
    logic [15:0] s;
    logic [7:0] key;
    s = state;
    for (int i = 0; i < 8; i++) begin
      key[i] = s[15];
      s = s[15] ? ({s[14:0], 1'b0} ^ 16'h0039) : {s[14:0], 1'b0};
    end
    return {key, s};
  endfunction

  // 8b/10b sub-block tables, negative running disparity forms, bit a first
  function automatic logic [5:0] code_5b6b(logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code_3b4b(logic [2:0] y, bit alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // Control codes, negative running disparity, abcdei fghj
  function automatic logic [9:0] control_code(logic [7:0] value);
    case (value)
      8'h1C: return 10'b001111_0100;
      8'h3C: return 10'b001111_1001;
      8'h5C: return 10'b001111_0101;
      8'h7C: return 10'b001111_0011;
      8'h9C: return 10'b001111_0010;
      8'hBC: return 10'b001111_1010;
      8'hDC: return 10'b001111_0110;
      8'hFC: return 10'b001111_1000;
      8'hF7: return 10'b111010_1000;
      8'hFB: return 10'b110110_1000;
      8'hFD: return 10'b101110_1000;
      default: return 10'b011110_1000;
    endcase
  endfunction

  function automatic int count_ones(logic [9:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 10; i++)
      ones += int'(value[i]);
    return ones;
  endfunction

  // Lane bit 0 is bit a
  function automatic logic [9:0] to_lane_order(logic [9:0] abcdeifghj);
    logic [9:0] symbol;
    for (int i = 0; i < 10; i++)
      symbol[i] = abcdeifghj[9 - i];
    return symbol;
  endfunction

  // One symbol as {running disparity after it, symbol}, 1 for positive disparity
  function automatic logic [10:0] encode_8b10b(logic [7:0] value, bit control, bit disparity);
    logic [9:0] code;
    logic [5:0] six;
    logic [3:0] four;
    bit after_six;
    bit alternate;
    int ones6;
    int ones4;
    if (control) begin
      code = control_code(value);
      if (disparity)
        code = ~code;
      return {(count_ones(code) == 5) ? disparity : ~disparity, to_lane_order(code)};
    end
    six = code_5b6b(value[4:0]);
    ones6 = count_ones({4'd0, six});
    if (disparity && (ones6 != 3 || value[4:0] == 5'd7))
      six = ~six;
    after_six = (ones6 != 3) ? ~disparity : disparity;
    alternate = (!after_six && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20))
             || (after_six && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
    four = code_3b4b(value[7:5], alternate);
    ones4 = count_ones({6'd0, four});
    if (after_six && (ones4 != 2 || value[7:5] == 3'd3))
      four = ~four;
    code = {six, four};
    return {(ones4 != 2) ? ~after_six : after_six, to_lane_order(code)};
  endfunction

  // A code in no table, whose two halves leave the running disparity where it was
  function automatic logic [9:0] code_error_symbol(bit disparity);
    logic [9:0] code;
    code = 10'b111110_0000;
    if (disparity)
      code = ~code;
    return to_lane_order(code);
  endfunction

  // D.7.1 in the form of the other disparity, a valid symbol of the wrong
  // disparity after which the running disparity is turned over
  function automatic logic [9:0] disparity_error_symbol(bit disparity);
    logic [9:0] code;
    code = disparity ? 10'b111000_1001 : 10'b000111_1001;
    return to_lane_order(code);
  endfunction

  // Data symbols in transfer unit i of a line, 112 bytes in each pair of units
  function automatic int transfer_unit_data(int frame, int segment, int line, int unit);
    logic [31:0] h;
    int offset;
    h = mix32(32'(frame) * 32'h632BE5AB ^ 32'(segment) * 32'h85157AF5 ^ 32'(line) * 32'h9E3779B9 ^ 32'(unit / 2));
    if (h[7:4] == 4'd0)
      offset = 8;
    else
      offset = int'(h[3:0] % 9) - 4;
    return (unit % 2 == 0) ? 56 + offset : 56 - offset;
  endfunction

  // Four pixels in every 15 lane bytes, R first and most significant bit first
  function automatic logic [119:0] lane_group(int frame, int segment, int line, int lane, int group);
    logic [119:0] bits;
    for (int i = 0; i < 4; i++)
      bits[119 - 30 * i -: 30] = source_pixel(frame, segment, line, 2 * (4 * group + i) + lane);
    return bits;
  endfunction

  function automatic logic [7:0] lane_byte(int frame, int segment, int line, int lane, int byte_index);
    logic [119:0] bits;
    bits = lane_group(frame, segment, line, lane, byte_index / 15);
    return bits[119 - 8 * (byte_index % 15) -: 8];
  endfunction

  // Byte i of 15 of a secondary-data packet, which opens with a single SS and
  // differs from the attributes in every byte
  function automatic logic [7:0] sdp_byte(int index, int packet, logic [7:0] attribute);
    return attribute ^ 8'(8'h5A + 8'(index) + 8'(packet << 4));
  endfunction

  // Main stream attribute byte i of 15
  function automatic logic [7:0] msa_byte(int index, int mvid, int nvid, int htotal, int vtotal, int hactive, int vactive);
    logic [23:0] m;
    logic [23:0] n;
    m = 24'(mvid);
    n = 24'(nvid);
    case (index)
      0: return m[23:16];
      1: return m[15:8];
      2: return m[7:0];
      3: return n[23:16];
      4: return n[15:8];
      5: return n[7:0];
      6: return 8'(htotal >> 8);
      7: return 8'(htotal);
      8: return 8'(vtotal >> 8);
      9: return 8'(vtotal);
      10: return 8'(hactive >> 8);
      11: return 8'(hactive);
      12: return 8'(vactive >> 8);
      13: return 8'(vactive);
      default: return 8'h00;
    endcase
  endfunction

endpackage
