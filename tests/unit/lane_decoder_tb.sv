// Unit test of lane_decoder, with every code group in both columns and with the
// disparity unknown, then random encoded streams with bit errors and resets
`timescale 1ns / 1ps

module lane_decoder_tb;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] lane_data = '0;
  logic [39:0] symbols;
  logic [2:0]  code_error_count;
  logic [2:0]  disparity_error_count;

  lane_decoder dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_data            (lane_data),
    .symbols              (symbols),
    .code_error_count     (code_error_count),
    .disparity_error_count(disparity_error_count)
  );

  always #3.7035 clk = ~clk;

  // Encoder, written as the usual 5b/6b and 3b/4b tables of the negative column
  function automatic logic [5:0] six_of(input int x);
    case (x)
      0: return 6'b100111;
      1: return 6'b011101;
      2: return 6'b101101;
      3: return 6'b110001;
      4: return 6'b110101;
      5: return 6'b101001;
      6: return 6'b011001;
      7: return 6'b111000;
      8: return 6'b111001;
      9: return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_of(input int y);
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    int count = 0;
    for (int b = 0; b < width; b++) count += int'(bits[b]);
    return count;
  endfunction

  // Disparity after a group by the sub-block rule, or the one given
  function automatic logic disparity_after(input logic [9:0] group, input logic disparity);
    logic [5:0] six = {group[0], group[1], group[2], group[3], group[4], group[5]};
    logic [3:0] four = {group[6], group[7], group[8], group[9]};
    logic       value = disparity;
    if (ones({4'b0, six}, 6) > 3 || six == 6'b000111) value = 1'b1;
    else if (ones({4'b0, six}, 6) < 3 || six == 6'b111000) value = 1'b0;
    if (ones({6'b0, four}, 4) > 2 || four == 4'b0011) value = 1'b1;
    else if (ones({6'b0, four}, 4) < 2 || four == 4'b1100) value = 1'b0;
    return value;
  endfunction

  // Code group as sent (bit 0 = a), for a data byte or a K code
  function automatic logic [9:0] encode(input logic [7:0] value, input logic k, input logic disparity);
    int         x = int'(value[4:0]);
    int         y = int'(value[7:5]);
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic [9:0] group;
    six = (k && x == 28) ? 6'b001111 : six_of(x);
    if (!(k && x == 28) && disparity && (ones({4'b0, six}, 6) != 3 || x == 7)) six = ~six;
    if (k && x == 28) middle = 1'b1;
    else if (ones({4'b0, six}, 6) > 3) middle = 1'b1;
    else if (ones({4'b0, six}, 6) < 3) middle = 1'b0;
    else middle = disparity;
    if (y == 7 && (k || (!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14))))
      four = middle ? 4'b1000 : 4'b0111;
    else begin
      four = four_of(y);
      if (middle && (ones({6'b0, four}, 4) != 2 || y == 3)) four = ~four;
    end
    group = {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    if (k && x == 28 && disparity) group = ~group;
    return group;
  endfunction

  // Reverse tables giving symbol index + 1 for each code group and column
  int column_table [2][1024];

  function automatic logic [8:0] symbol_of(input int index);
    logic [7:0] k_values [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    if (index < 256) return {1'b0, 8'(index)};
    return {1'b1, k_values[index - 256]};
  endfunction

  // Reference decoder state
  logic ref_disparity = 1'b0;
  logic ref_known = 1'b0;

  function automatic void reference_word(input logic [39:0] data, output logic [39:0] expected_symbols,
                                         output int expected_code, output int expected_disparity);
    expected_code = 0;
    expected_disparity = 0;
    for (int i = 0; i < 4; i++) begin
      logic [9:0] group = data[10*i+:10];
      int         in_minus = column_table[0][group];
      int         in_plus = column_table[1][group];
      logic       forced;
      if (in_minus == 0 && in_plus == 0) begin
        expected_symbols[10*i+:10] = 10'h200;
        expected_code++;
      end else if (ref_known && (ref_disparity ? in_plus == 0 : in_minus == 0)) begin
        expected_symbols[10*i+:10] = 10'h200;
        expected_disparity++;
      end else begin
        expected_symbols[10*i+:10] = {1'b0, symbol_of((in_minus != 0 ? in_minus : in_plus) - 1)};
      end
      forced = disparity_after(group, 1'b0) == disparity_after(group, 1'b1);
      ref_disparity = disparity_after(group, ref_disparity);
      if (forced && (in_minus != 0 || in_plus != 0)) ref_known = 1'b1;
    end
  endfunction

  // Expected outputs, LATENCY words behind the inputs
  logic [39:0] expected_symbols [$];
  int          expected_code [$];
  int          expected_disparity [$];
  int          errors = 0;
  int          checked = 0;
  int          code_seen = 0;
  int          disparity_seen = 0;

  task automatic send(input logic [39:0] data);
    logic [39:0] word;
    int          code;
    int          disparity;
    reference_word(data, word, code, disparity);
    expected_symbols.push_back(word);
    expected_code.push_back(code);
    expected_disparity.push_back(disparity);
    lane_data = data;
    @(posedge clk);
    #1;
    if (expected_symbols.size() >= LATENCY) begin
      logic [39:0] want = expected_symbols.pop_front();
      int          want_code = expected_code.pop_front();
      int          want_disparity = expected_disparity.pop_front();
      checked++;
      code_seen += int'(code_error_count);
      disparity_seen += int'(disparity_error_count);
      if (symbols !== want || int'(code_error_count) != want_code
          || int'(disparity_error_count) != want_disparity) begin
        errors++;
        if (errors < 10)
          $display("mismatch: symbols %h want %h, code %0d want %0d, disparity %0d want %0d", symbols, want,
                   code_error_count, want_code, disparity_error_count, want_disparity);
      end
    end
  endtask

  task automatic reset_decoder();
    rst_n = 1'b0;
    expected_symbols.delete();
    expected_code.delete();
    expected_disparity.delete();
    ref_disparity = 1'b0;
    ref_known = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Random encoded stream, with a bit flipped in one group in FLIP_RATE
  task automatic random_stream(input int words, input int flip_rate, inout logic disparity);
    for (int w = 0; w < words; w++) begin
      logic [39:0] data;
      for (int i = 0; i < 4; i++) begin
        int         index = ($urandom_range(0, 9) == 0) ? $urandom_range(256, 267) : $urandom_range(0, 255);
        int         flip = $urandom_range(0, 9);
        logic [8:0] symbol = symbol_of(index);
        logic [9:0] group = encode(symbol[7:0], symbol[8], disparity);
        disparity = disparity_after(group, disparity);
        if (flip_rate > 0 && $urandom_range(1, flip_rate) == 1) group[flip] = !group[flip];
        data[10*i+:10] = group;
      end
      send(data);
    end
  endtask

  initial begin
    logic disparity;
    int   valid_groups;

    // Tables from the encoder, and a check that each column is one to one
    foreach (column_table[c, g]) column_table[c][g] = 0;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 268; s++) begin
        logic [8:0] symbol;
        logic [9:0] group;
        symbol = symbol_of(s);
        group = encode(symbol[7:0], symbol[8], c[0]);
        if (column_table[c][group] != 0) begin
          errors++;
          $display("encoder gives %h twice in column %0d", group, c);
        end
        column_table[c][group] = s + 1;
      end
    end
    valid_groups = 0;
    for (int g = 0; g < 1024; g++) valid_groups += int'(column_table[0][g] != 0 || column_table[1][g] != 0);
    $display("valid code groups %0d", valid_groups);
    if (encode(8'hBC, 1'b1, 1'b0) != 10'b0101_111100 || encode(8'hBC, 1'b1, 1'b1) != 10'b1010_000011) begin
      errors++;
      $display("K28.5 encodes wrong");
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Every group after a negative and a positive setter (K28.5 of each column)
    for (int g = 0; g < 1024; g++) begin
      for (int c = 0; c < 2; c++) begin
        logic [9:0] setter;
        setter = encode(8'hBC, 1'b1, ~c[0]);
        send({encode(8'h4A, 1'b0, c[0]), encode(8'h4A, 1'b0, c[0]), 10'(g), setter});
      end
    end

    // Every group with the disparity still unknown
    for (int g = 0; g < 1024; g++) begin
      reset_decoder();
      send({encode(8'h4A, 1'b0, 1'b0), 10'(g), 10'(g), 10'(g)});
      send({4{encode(8'h4A, 1'b0, 1'b0)}});
    end

    // Random streams from either starting disparity, clean and with errors
    reset_decoder();
    disparity = 1'b1;
    random_stream(4000, 0, disparity);
    reset_decoder();
    disparity = 1'b0;
    random_stream(4000, 0, disparity);
    random_stream(20000, 40, disparity);

    // Reset in mid-traffic and a word in the first clock after it
    for (int r = 0; r < 20; r++) begin
      reset_decoder();
      disparity = 1'(r);
      random_stream($urandom_range(1, 50), 60, disparity);
    end
    repeat (LATENCY) send('0);

    $display("words checked %0d, code errors %0d, disparity errors %0d", checked, code_seen, disparity_seen);
    if (code_seen == 0 || disparity_seen == 0) errors++;
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
