// Unit test of pixel_unpacker with lines of packed bytes in transfer-unit bursts
// and at random, pairs and headers against the pixels sent, a model elastic
// buffer whose full flag sees reads late, overflow, and accept low
`timescale 1ns / 1ps

module pixel_unpacker_tb;

  localparam int LINE_BYTES = 1800;
  localparam int PAIRS = 480;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  byte_count = '0;
  logic [31:0] lane0_bytes = '0;
  logic [31:0] lane1_bytes = '0;
  logic        line_start = 1'b0;
  logic [11:0] line_number = '0;
  logic        frame_parity = 1'b0;
  logic        accept = 1'b1;
  logic        fifo_full;
  logic        entry_valid;
  logic [61:0] entry;
  logic        overflow;

  pixel_unpacker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .byte_count  (byte_count),
    .lane0_bytes (lane0_bytes),
    .lane1_bytes (lane1_bytes),
    .line_start  (line_start),
    .line_number (line_number),
    .frame_parity(frame_parity),
    .line_end    (1'b0),
    .end_number  (12'd0),
    .end_parity  (1'b0),
    .accept      (accept),
    .fifo_full   (fifo_full),
    .entry_valid (entry_valid),
    .entry       (entry),
    .overflow    (overflow)
  );

  always #3.7035 clk = ~clk;

  // Model elastic buffer, whose core side reads one entry on 26 of 27 lane
  // clocks once it has seen the write. The writer sees a read late too, and
  // each way takes half of ROUND_TRIP clocks.
  int  buffer_depth = 24;
  int  round_trip = 6;
  bit  full_forced = 1'b0;
  int  written = 0;
  int  read_count = 0;
  int  written_seen [$];
  int  read_seen [$];
  int  phase = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      written = 0;
      read_count = 0;
      written_seen.delete();
      read_seen.delete();
    end else begin
      if (entry_valid) written++;
      phase = (phase + 1) % 27;
      written_seen.push_back(written);
      while (written_seen.size() > round_trip / 2) void'(written_seen.pop_front());
      if (phase != 0 && read_count < written_seen[0]) read_count++;
      read_seen.push_back(read_count);
      while (read_seen.size() > round_trip - round_trip / 2) void'(read_seen.pop_front());
    end
  end

  assign fifo_full = full_forced || (read_seen.size() > 0 && written - read_seen[0] >= buffer_depth);

  // Expected entries of each line, the header and then its pairs (480 unless
  // the line is cut short)
  logic [61:0] expected [$][$];
  int          lines_sent = 0;

  function automatic logic [29:0] pixel_of(input byte line_bytes [], input int index);
    logic [239:0] bits;
    int           first = (index * 30) / 8;
    int           skip = (index * 30) % 8;
    for (int b = 0; b < 5; b++) bits[239-8*b-:8] = (first + b < LINE_BYTES) ? line_bytes[first + b] : 8'h00;
    return bits[239-skip-:30];
  endfunction

  // One line with BE at symbol POSITION of the header's clock, then transfer
  // units of DATA data symbols of 64. DATA 0 gives data at random, and -1
  // units of 64 and 48 data symbols in turn. A short line stops at LENGTH.
  task automatic send_line(input int number, input bit parity, input int data, input int position,
                           input int length = LINE_BYTES);
    byte         bytes0 [];
    byte         bytes1 [];
    logic [61:0] line [$];
    int          sent;
    int          symbol;
    bit          first;
    bytes0 = new[LINE_BYTES];
    bytes1 = new[LINE_BYTES];
    sent = 0;
    symbol = 0;
    first = 1'b1;
    foreach (bytes0[i]) begin
      bytes0[i] = byte'($urandom());
      bytes1[i] = byte'($urandom());
    end
    line.push_back({number == 0, 1'b1, 47'b0, parity, 12'(number)});
    for (int p = 0; p < length * 8 / 30; p++) line.push_back({2'b00, pixel_of(bytes1, p), pixel_of(bytes0, p)});
    expected.push_back(line);
    lines_sent++;
    while (sent < length) begin
      int count = 0;
      for (int slot = first ? position + 1 : 0; slot < 4; slot++) begin
        int unit_data;
        bit is_data;
        unit_data = (data >= 0) ? data : (((symbol / 64) % 2 == 0) ? 64 : 48);
        is_data = (data == 0) ? ($urandom_range(0, 3) != 0) : ((symbol % 64) < unit_data);
        if (is_data && sent + count < length) count++;
        symbol++;
      end
      @(negedge clk);
      line_start = first;
      line_number = 12'(number);
      frame_parity = parity;
      byte_count = 3'(count);
      lane0_bytes = $urandom();
      lane1_bytes = $urandom();
      for (int k = 0; k < count; k++) begin
        lane0_bytes[8*k+:8] = bytes0[sent + k];
        lane1_bytes[8*k+:8] = bytes1[sent + k];
      end
      sent += count;
      first = 1'b0;
    end
    @(negedge clk);
    line_start = 1'b0;
    byte_count = 3'd0;
  endtask

  task automatic blank(input int clocks);
    repeat (clocks) begin
      @(negedge clk);
      line_start = 1'b0;
      byte_count = 3'd0;
    end
  endtask

  // Each delivered line is a prefix of an expected line, and a cut
  // line needs an overflow or accept low while it was sent
  logic [61:0] current [$];
  int          line_pairs = 0;
  int          errors = 0;
  int          delivered_lines = 0;
  int          complete_lines = 0;
  int          cut_lines = 0;
  int          short_lines = 0;
  int          overflows = 0;
  bit          excused = 1'b0;
  int          most_held = 0;

  task automatic close_line();
    if (delivered_lines > 0) begin
      if (current.size() == 0 && line_pairs == PAIRS) complete_lines++;
      else if (current.size() == 0) short_lines++;
      else if (excused) cut_lines++;
      else begin
        errors++;
        $display("line with %0d pairs and no overflow", line_pairs);
      end
    end
  endtask

  always @(posedge clk) begin
    if (overflow) begin
      overflows++;
      excused = 1'b1;
    end
    if (!accept || !rst_n) excused = 1'b1;
    if (entry_valid && (!accept || fifo_full)) begin
      errors++;
      $display("entry written while accept is low or the buffer full");
    end
    if (int'(dut.held) > most_held) most_held = int'(dut.held);
    if (entry_valid) begin
      if (entry[60]) begin
        // Lines lost whole before this header
        close_line();
        excused = 1'b0;
        while (expected.size() > 0 && expected[0][0] != entry) void'(expected.pop_front());
        if (expected.size() == 0) begin
          errors++;
          $display("header %h not expected", entry);
        end else begin
          current = expected.pop_front();
          void'(current.pop_front());
        end
        delivered_lines++;
        line_pairs = 0;
      end else if (current.size() == 0) begin
        errors++;
        $display("pair %h outside a line", entry);
      end else begin
        logic [61:0] want;
        want = current.pop_front();
        if (entry != want) begin
          errors++;
          if (errors < 10) $display("pair %0d is %h, expected %h", line_pairs, entry, want);
        end
        line_pairs++;
      end
    end
  end

  task automatic finish_step(input string step, input int want_complete, input bit want_overflow,
                             input int want_short = 0);
    blank(80);
    close_line();
    delivered_lines = 0;
    $display("%s: %0d complete lines, %0d short, %0d cut, %0d overflows, queue held at most %0d", step,
             complete_lines, short_lines, cut_lines, overflows, most_held);
    if (complete_lines < want_complete) begin
      errors++;
      $display("%s: %0d complete lines, expected %0d", step, complete_lines, want_complete);
    end
    if (short_lines != want_short) begin
      errors++;
      $display("%s: %0d short lines, expected %0d", step, short_lines, want_short);
    end
    if ((overflows != 0) != want_overflow) begin
      errors++;
      $display("%s: overflow %0d", step, overflows);
    end
    complete_lines = 0;
    short_lines = 0;
    cut_lines = 0;
    overflows = 0;
    most_held = 0;
    expected.delete();
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Transfer units of 52 to 64 data symbols with every header position
    for (int l = 0; l < 8; l++) send_line(l, 1'b0, 52 + l, l % 4);
    send_line(8, 1'b0, -1, 3);
    finish_step("units", 9, 1'b0);

    // Random byte counts, short lines, back to back lines and a new frame
    for (int l = 0; l < 6; l++) begin
      send_line(2154 + l, 1'b1, 0, $urandom_range(0, 3), (l % 2 == 1) ? 1000 + l : LINE_BYTES);
    end
    for (int l = 0; l < 3; l++) send_line(l, 1'b1, 58, 3);
    finish_step("random", 6, 1'b0, 3);

    // Six entries with a round trip of 6 clocks
    buffer_depth = 6;
    round_trip = 6;
    for (int l = 0; l < 6; l++) send_line(l, 1'b0, 56, l % 4);
    finish_step("six entries", 6, 1'b0);

    // A full flag held high fills the queue and cuts the line, and the next one is whole
    buffer_depth = 24;
    round_trip = 6;
    fork
      begin
        repeat (200) @(posedge clk);
        full_forced = 1'b1;
        repeat (12) @(posedge clk);
        full_forced = 1'b0;
      end
    join_none
    send_line(7, 1'b0, 60, 2);
    send_line(8, 1'b0, 60, 2);
    finish_step("overflow", 1, 1'b1);

    // A header lost to a full queue drops its whole line
    fork
      begin
        repeat (440) @(posedge clk);
        full_forced = 1'b1;
        do @(negedge clk); while (!dut.header_pending);
        @(negedge clk);
        full_forced = 1'b0;
      end
    join_none
    send_line(5, 1'b0, 60, 0);
    send_line(6, 1'b0, 60, 2);
    send_line(7, 1'b0, 60, 2);
    finish_step("lost header", 1, 1'b1);

    // Full for two clocks inside a burst, where the entries wait and nothing is lost
    fork
      begin
        repeat (150) @(posedge clk);
        full_forced = 1'b1;
        repeat (2) @(posedge clk);
        full_forced = 1'b0;
      end
    join_none
    send_line(9, 1'b0, 56, 0);
    finish_step("short full", 1, 1'b0);

    // Accept low in mid-line drops that line, and the next header resumes
    fork
      begin
        repeat (100) @(posedge clk);
        accept = 1'b0;
        repeat (30) @(posedge clk);
        accept = 1'b1;
      end
    join_none
    send_line(10, 1'b0, 56, 1);
    send_line(11, 1'b0, 56, 1);
    finish_step("accept", 1, 1'b0);
    if (written == 0) errors++;

    // Reset in mid-line, then one just before a header
    fork
      begin
        repeat (300) @(posedge clk);
        #1;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join_none
    send_line(12, 1'b0, 56, 1);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    send_line(13, 1'b0, 56, 1);
    finish_step("reset", 1, 1'b0);

    // Reset with accept high while the queue's write pointer is off 0
    fork
      begin
        repeat (200) @(posedge clk);
        do @(negedge clk); while (dut.write_pointer == 2'd0);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    send_line(14, 1'b0, 56, 2);
    send_line(15, 1'b0, 56, 2);
    finish_step("reset with accept high", 1, 1'b0);

    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("FAIL");
    $finish;
  end

endmodule
