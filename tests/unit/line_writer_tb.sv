`timescale 1ns/1ps
// Line writer: claims, parity words, completion, overflow and early headers
module line_writer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        entry_valid = 1'b0;
  logic        entry_header = 1'b0;
  logic [59:0] entry_pair = '0;
  logic        queue_full = 1'b0;
  logic [1:0]  next_ram = '0;
  logic        line_header;
  logic        line_claim;
  logic        line_complete;
  logic [11:0] header_line;
  logic        header_parity;
  logic        line_overflow;
  logic        write_request;
  logic [1:0]  write_ram;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  line_writer dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .entry_valid(entry_valid), .entry_header(entry_header), .entry_pair(entry_pair),
    .queue_full(queue_full), .next_ram(next_ram),
    .line_header(line_header), .line_claim(line_claim), .line_complete(line_complete),
    .header_line(header_line), .header_parity(header_parity), .line_overflow(line_overflow),
    .write_request(write_request), .write_ram(write_ram), .write_address(write_address),
    .write_data(write_data)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int claims = 0;
  int headers = 0;
  int completes = 0;
  int overflows = 0;
  int writes = 0;
  int held = 0;
  logic [1:0] head = '0;
  logic [11:0] last_line = '0;
  logic        last_parity = 1'b0;

  // Aligner stand-in: a ring of four RAMs, freed only when the test says so
  assign queue_full = (held == 4);
  assign next_ram = head + 2'(held);

  always @(posedge clk) begin
    if (line_claim) held <= held + 1;
    if (line_claim) claims++;
    if (line_header) headers++;
    if (line_overflow) overflows++;
    if (line_complete) begin
      completes++;
      if (header_line !== last_line || header_parity !== last_parity) begin
        errors++;
        $display("ERROR: line %0d parity %0d completed, expected %0d %0d", header_line, header_parity, last_line, last_parity);
      end
    end
  end

  function automatic logic [59:0] pair_of(int line, int k);
    return {12'(line), 9'(k), 39'(k * 2654435761 + line * 40503)};
  endfunction

  // Every write must carry the pair at its own address with even parity
  always @(posedge clk) begin
    if (write_request) begin
      writes++;
      for (int q = 0; q < 4; q++) begin
        if (^{write_data[60 + q], write_data[q * 15 +: 15]} !== 1'b0) begin
          errors++;
          $display("ERROR: parity of quarter %0d at address %0d", q, write_address);
        end
      end
      if (write_data[59:0] !== entry_pair || write_address !== entry_pair[47:39]) begin
        errors++;
        $display("ERROR: address %0d holds %h", write_address, write_data[59:0]);
      end
    end
  end

  task automatic send_header(int line, bit parity);
    @(negedge clk);
    entry_valid = 1'b1;
    entry_header = 1'b1;
    entry_pair = {47'b0, parity, 12'(line)};
    last_line = 12'(line);
    last_parity = parity;
    @(negedge clk);
    entry_valid = 1'b0;
    entry_header = 1'b0;
  endtask

  task automatic send_pairs(int line, int first, int count, int gap);
    for (int k = first; k < first + count; k++) begin
      @(negedge clk);
      entry_valid = 1'b1;
      entry_header = 1'b0;
      entry_pair = pair_of(line, k);
      if (gap != 0 && k % gap == 0) begin
        @(negedge clk);
        entry_valid = 1'b0;
      end
    end
    @(negedge clk);
    entry_valid = 1'b0;
  endtask

  task automatic expect_equal(string what, int value, int wanted);
    if (value != wanted) begin
      errors++;
      $display("ERROR: %s is %0d, expected %0d", what, value, wanted);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Two whole lines go to two RAMs in turn
    send_header(5, 1'b0);
    send_pairs(5, 0, 480, 7);
    expect_equal("RAM of the first line", int'(write_ram), 0);
    send_header(6, 1'b0);
    send_pairs(6, 0, 480, 0);
    expect_equal("RAM of the second line", int'(write_ram), 1);
    repeat (3) @(negedge clk);
    expect_equal("claims", claims, 2);
    expect_equal("completes", completes, 2);
    expect_equal("writes", writes, 960);

    // Pairs past the 480th are not written
    send_pairs(6, 480, 3, 0);
    expect_equal("writes after the line", writes, 960);

    // A header before the 480th pair reuses the RAM of the incomplete line
    send_header(7, 1'b1);
    send_pairs(7, 0, 100, 0);
    send_header(8, 1'b1);
    repeat (2) @(negedge clk);
    expect_equal("claims after an early header", claims, 3);
    expect_equal("headers after an early header", headers, 4);
    expect_equal("RAM after an early header", int'(write_ram), 2);
    send_pairs(8, 0, 480, 0);
    repeat (3) @(negedge clk);
    expect_equal("completes after the early header", completes, 3);

    // A fourth line fills the ring, and a fifth overflows and is dropped
    send_header(9, 1'b1);
    send_pairs(9, 0, 480, 0);
    repeat (2) @(negedge clk);
    expect_equal("held", held, 4);
    send_header(10, 1'b1);
    send_pairs(10, 0, 480, 0);
    repeat (3) @(negedge clk);
    expect_equal("overflows", overflows, 1);
    expect_equal("completes after the overflow", completes, 4);
    expect_equal("writes after the overflow", writes, 960 + 100 + 960);

    // A freed RAM is taken by the next header
    @(negedge clk);
    held = held - 1;
    head = head + 1'b1;
    send_header(11, 1'b0);
    send_pairs(11, 0, 480, 0);
    repeat (3) @(negedge clk);
    expect_equal("RAM after a free", int'(write_ram), 0);
    expect_equal("completes after a free", completes, 5);

    // An early header with all four RAMs held reuses the incomplete line's
    @(negedge clk);
    held = held - 1;
    head = head + 1'b1;
    send_header(12, 1'b1);
    send_pairs(12, 0, 50, 0);
    send_header(13, 1'b1);
    send_pairs(13, 0, 480, 0);
    repeat (3) @(negedge clk);
    expect_equal("overflows at the end", overflows, 1);
    expect_equal("completes at the end", completes, 6);
    expect_equal("RAM of the reused line", int'(write_ram), 1);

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
