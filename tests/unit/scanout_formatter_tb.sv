`timescale 1ns/1ps
// Scanout formatter: strobes, falling-edge outputs, pattern, pass-through
// data and the frame CRC
module scanout_formatter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        line_start = 1'b0;
  logic        frame_start = 1'b0;
  logic        line_pattern = 1'b0;
  logic [9:0]  pattern_row = '0;
  logic        pair_valid = 1'b0;
  logic [59:0] pair_data = '0;
  logic [1:0][59:0] port_data;
  logic [1:0]  port_de;
  logic [1:0]  port_ls;
  logic [1:0]  port_fs;
  logic [1:0][31:0] frame_crc;

  scanout_formatter #(.SEGMENT(0)) u_first (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .line_start(line_start), .frame_start(frame_start), .line_pattern(line_pattern),
    .pattern_row(pattern_row), .pair_valid(pair_valid), .pair_data(pair_data),
    .port_data(port_data[0]), .port_de(port_de[0]), .port_ls(port_ls[0]), .port_fs(port_fs[0]),
    .frame_crc(frame_crc[0])
  );

  scanout_formatter #(.SEGMENT(3)) u_last (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .line_start(line_start), .frame_start(frame_start), .line_pattern(line_pattern),
    .pattern_row(pattern_row), .pair_valid(pair_valid), .pair_data(pair_data),
    .port_data(port_data[1]), .port_de(port_de[1]), .port_ls(port_ls[1]), .port_fs(port_fs[1]),
    .frame_crc(frame_crc[1])
  );

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;
  longint ls_cycle = 0;
  int pair_index = 0;
  bit prev_de = 1'b0;
  bit pattern_line = 1'b0;
  bit check_data = 1'b1;
  logic [31:0] crc = '1;
  logic [31:0] crc_frame = '0;

  function automatic logic [29:0] pixel(int column, int row);
    logic [9:0] c;
    logic [9:0] r;
    c = 10'(column);
    r = 10'(row);
    return {c, r, c ^ r};
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] value, logic [59:0] d);
    for (int i = 59; i >= 0; i--) value = {value[30:0], 1'b0} ^ ((value[31] ^ d[i]) ? 32'h04C11DB7 : 32'h0);
    return value;
  endfunction

  function automatic logic [59:0] source_pair(int k);
    return 60'(k * 2654435761) ^ 60'h5A5_0000_0000_0000;
  endfunction

  // The outputs may only move on the falling edge
  always @(port_data[0] or port_de[0] or port_ls[0] or port_fs[0] or port_data[1] or port_de[1]) begin
    if (rst_n && clk !== 1'b0) begin
      errors++;
      $display("ERROR: an output changed while the clock was high");
    end
  end

  // The ports are unknown until the first falling edge under reset, so the
  // data between lines is checked from the release on
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (port_ls[0]) ls_cycle = cycle;
    if (port_fs[0]) begin
      crc_frame = crc;
      crc = '1;
    end
    if (port_ls !== {2{port_ls[0]}} || port_fs !== {2{port_fs[0]}} || port_de !== {2{port_de[0]}}) begin
      errors++;
      $display("ERROR: the two ports differ in their strobes");
    end
    if (port_fs[0] && !port_ls[0]) begin
      errors++;
      $display("ERROR: frame strobe without line strobe");
    end
    if (port_de[0]) begin
      if (!prev_de && cycle - ls_cycle != 7) begin
        errors++;
        $display("ERROR: DE rose %0d clocks after LS", cycle - ls_cycle);
      end
      for (int p = 0; p < 2; p++) begin
        logic [59:0] expected;
        int column;
        column = 960 * (3 * p) + 2 * pair_index;
        expected = pattern_line ? {pixel(column + 1, 37), pixel(column, 37)} : source_pair(pair_index);
        if (check_data && port_data[p] !== expected) begin
          errors++;
          if (errors < 10) $display("ERROR: port %0d pair %0d is %h, expected %h", p, pair_index, port_data[p], expected);
        end
      end
      crc = crc_step(crc, port_data[0]);
      pair_index++;
    end else if (rst_n && port_data !== '0) begin
      errors++;
      $display("ERROR: data between lines");
    end
    prev_de = port_de[0];
  end

  task automatic send_line(bit first, bit pattern, int pairs);
    @(negedge clk);
    line_start = 1'b1;
    frame_start = first;
    line_pattern = pattern;
    pattern_row = 10'd37;
    @(negedge clk);
    line_start = 1'b0;
    frame_start = 1'b0;
    repeat (6) @(negedge clk);
    pattern_line = pattern;
    pair_index = 0;
    for (int k = 0; k < pairs; k++) begin
      pair_valid = 1'b1;
      pair_data = pattern ? 60'hFFF_FFFF_FFFF_FFFF : source_pair(k);
      @(negedge clk);
    end
    pair_valid = 1'b0;
    pair_data = '0;
    repeat (12) @(negedge clk);
  endtask

  task automatic check_crc(logic [31:0] wanted);
    if (frame_crc[0] !== wanted) begin
      errors++;
      $display("ERROR: stored CRC %h, expected %h", frame_crc[0], wanted);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // A pattern frame and a frame from the RAMs
    send_line(1'b1, 1'b1, 480);
    send_line(1'b0, 1'b1, 480);
    check_crc('1);
    send_line(1'b1, 1'b0, 480);
    check_crc(crc_frame);
    send_line(1'b0, 1'b0, 480);

    // Known answer: three pairs in a frame
    @(negedge clk);
    line_start = 1'b1;
    frame_start = 1'b1;
    @(negedge clk);
    line_start = 1'b0;
    frame_start = 1'b0;
    repeat (6) @(negedge clk);
    check_data = 1'b0;
    for (int k = 0; k < 3; k++) begin
      pair_valid = 1'b1;
      pair_data = (k == 0) ? 60'h0123456789ABCDE : (k == 1) ? 60'hFEDCBA987654321 : 60'h000000000000001;
      @(negedge clk);
    end
    pair_valid = 1'b0;
    pair_data = '0;
    repeat (10) @(negedge clk);
    check_data = 1'b1;
    send_line(1'b1, 1'b1, 480);
    check_crc(32'hF943EFC6);
    check_crc(crc_frame);

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL");
    $finish;
  end

endmodule
