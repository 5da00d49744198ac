`timescale 1ns/1ps
// Line reader with its RAM select and four line RAMs: latency, order, blank
// lines, end of read and parity
module line_reader_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              line_start = 1'b0;
  logic              line_show = 1'b0;
  logic [1:0]        line_ram = '0;
  logic              write_request = 1'b0;
  logic [1:0]        write_ram = '0;
  logic [8:0]        write_address = '0;
  logic [63:0]       write_data = '0;
  logic              read_request;
  logic [1:0]        read_ram;
  logic [8:0]        read_address;
  logic              read_done;
  logic [3:0]        ram_write;
  logic [3:0]        ram_read;
  logic [3:0][8:0]   ram_address;
  logic [63:0]       ram_write_data;
  logic [3:0][63:0]  ram_data;
  logic              pair_valid;
  logic [59:0]       pair_data;
  logic              parity_error;

  line_reader dut (
    .clk(clk), .rst_n(rst_n),
    .line_start(line_start), .line_show(line_show), .line_ram(line_ram),
    .read_request(read_request), .read_ram(read_ram), .read_address(read_address),
    .read_done(read_done), .ram_data(ram_data),
    .pair_valid(pair_valid), .pair_data(pair_data), .parity_error(parity_error)
  );

  line_ram_select u_select (
    .clk(clk), .rst_n(rst_n),
    .write_request(write_request), .write_ram(write_ram), .write_address(write_address),
    .write_data(write_data),
    .read_request(read_request), .read_ram(read_ram), .read_address(read_address),
    .ram_write(ram_write), .ram_read(ram_read), .ram_address(ram_address),
    .ram_write_data(ram_write_data)
  );

  for (genvar r = 0; r < 4; r++) begin : g_ram
    line_ram u_line_ram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
      .write(ram_write[r]), .read(ram_read[r]), .address(ram_address[r]),
      .write_data(ram_write_data), .read_data(ram_data[r])
    );
  end

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;
  longint start_cycle = 0;
  int pairs = 0;
  int dones = 0;
  longint done_cycle = 0;
  int parity_errors = 0;
  bit expect_blank = 1'b0;
  int expect_ram = 0;
  int flip_pair = -1;
  logic [59:0] flip_mask = '0;

  function automatic logic [59:0] pair_of(int ram, int k);
    return {2'(ram), 9'(k), 49'(k * 2654435761 + ram * 97)};
  endfunction

  function automatic logic [63:0] word_of(logic [59:0] pair);
    logic [3:0] parity;
    for (int q = 0; q < 4; q++) parity[q] = ^pair[q * 15 +: 15];
    return {parity, pair};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((ram_write & ram_read) != '0) begin
      errors++;
      $display("ERROR: a RAM is written and read in one clock");
    end
    if (read_done) begin
      dones++;
      done_cycle = cycle;
    end
    if (parity_error) parity_errors++;
    if (pair_valid) begin
      if (pairs == 0 && cycle - start_cycle != 7) begin
        errors++;
        $display("ERROR: first pair %0d clocks after the line start", cycle - start_cycle);
      end
      if (pair_data !== (expect_blank ? 60'b0 : pair_of(expect_ram, pairs) ^ (pairs == flip_pair ? flip_mask : 60'b0))) begin
        errors++;
        if (errors < 10) $display("ERROR: pair %0d is %h", pairs, pair_data);
      end
      pairs++;
    end
  end

  task automatic fill(int ram);
    for (int k = 0; k < 480; k++) begin
      @(negedge clk);
      write_request = 1'b1;
      write_ram = 2'(ram);
      write_address = 9'(k);
      write_data = word_of(pair_of(ram, k));
    end
    @(negedge clk);
    write_request = 1'b0;
  endtask

  task automatic read_line(bit show, int ram, int period);
    @(negedge clk);
    line_start = 1'b1;
    line_show = show;
    line_ram = 2'(ram);
    expect_blank = ~show;
    expect_ram = ram;
    pairs = 0;
    dones = 0;
    start_cycle = cycle;
    @(negedge clk);
    line_start = 1'b0;
    line_show = 1'b0;
    repeat (period - 1) @(negedge clk);
    if (pairs != 480) begin
      errors++;
      $display("ERROR: %0d pairs in a line", pairs);
    end
    if (dones != 1 || done_cycle - start_cycle != 482) begin
      errors++;
      $display("ERROR: %0d read ends, the last %0d clocks after the start", dones, done_cycle - start_cycle);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < 4; r++) fill(r);

    // Each RAM in turn, then a blank line
    for (int r = 3; r >= 0; r--) read_line(1'b1, r, 500);
    read_line(1'b0, 2, 500);
    if (parity_errors != 0) begin
      errors++;
      $display("ERROR: parity errors on good words");
    end

    // A word with one bit flipped is reported once
    @(negedge clk);
    write_request = 1'b1;
    write_ram = 2'd1;
    write_address = 9'd77;
    write_data = word_of(pair_of(1, 77)) ^ 64'h0000_0000_0010_0000;
    @(negedge clk);
    write_request = 1'b0;
    flip_pair = 77;
    flip_mask = 60'h0000_0000_0010_0000;
    read_line(1'b1, 1, 500);
    flip_pair = -1;
    if (parity_errors != 1) begin
      errors++;
      $display("ERROR: %0d parity errors, expected 1", parity_errors);
    end

    // Lines at the shortest period
    read_line(1'b0, 0, 490);
    read_line(1'b1, 0, 490);
    read_line(1'b1, 3, 490);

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
