// Unit test of lane_descrambler against a serial scrambler as the interface states
// it, with SRs, other control symbols and error symbols in every position,
// and its in_step flag from the word of the first SR after a reset
`timescale 1ns / 1ps

module lane_descrambler_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] symbols_in = '0;
  logic [39:0] symbols_out;
  logic        in_step;

  lane_descrambler dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .symbols_in (symbols_in),
    .symbols_out(symbols_out),
    .in_step    (in_step)
  );

  always #3.7035 clk = ~clk;

  localparam logic [9:0] SR = {2'b01, 8'h1C};
  localparam logic [9:0] ERROR = 10'h200;

  // Scrambler state, one symbol at a time
  logic [15:0] scrambler = 16'h1234;
  bit          synchronized = 1'b0;

  function automatic logic [7:0] next_key();
    logic [7:0] key;
    for (int i = 0; i < 8; i++) begin
      key[i] = scrambler[15];
      scrambler = {scrambler[14:0], 1'b0} ^ (scrambler[15] ? 16'h0039 : 16'h0000);
    end
    return key;
  endfunction

  logic [39:0] expected [$];
  bit          compare [$];
  bit          stepped [$];
  int          errors = 0;
  int          checked = 0;
  int          reloads = 0;

  // One word of plain symbols, with an SR in SR_RATE and an error in ERROR_RATE symbols
  task automatic send(input int sr_rate, input int error_rate);
    logic [39:0] plain;
    logic [39:0] line;
    bit          valid = synchronized;
    for (int i = 0; i < 4; i++) begin
      logic [9:0] symbol;
      int         kind = $urandom_range(0, 99);
      if ($urandom_range(1, sr_rate) == 1) symbol = SR;
      else if (error_rate > 0 && $urandom_range(1, error_rate) == 1) symbol = ERROR;
      else if (kind < 8) symbol = {2'b01, 8'hBC};
      else if (kind < 12) symbol = {2'b01, 8'hFE};
      else symbol = {2'b00, 8'($urandom())};
      plain[10*i+:10] = symbol;
      if (symbol == SR) begin
        scrambler = 16'hFFFF;
        synchronized = 1'b1;
        reloads++;
        line[10*i+:10] = symbol;
      end else begin
        logic [7:0] key = next_key();
        line[10*i+:10] = (symbol[9:8] == 2'b00 && symbol != ERROR) ? {2'b00, symbol[7:0] ^ key} : symbol;
      end
    end
    // A word is compared from the one after the first SR on
    expected.push_back(plain);
    compare.push_back(valid);
    stepped.push_back(synchronized);
    symbols_in = line;
    @(posedge clk);
    #1;
    if (expected.size() >= 1) begin
      logic [39:0] want = expected.pop_front();
      bit          check = compare.pop_front();
      bit          step = stepped.pop_front();
      if (in_step !== step) begin
        errors++;
        if (errors < 10) $display("in_step %b, want %b", in_step, step);
      end
      if (check) begin
        checked++;
        if (symbols_out !== want) begin
          errors++;
          if (errors < 10) $display("mismatch: %h want %h", symbols_out, want);
        end
      end
    end
  endtask

  task automatic reset_descrambler();
    rst_n = 1'b0;
    expected.delete();
    compare.delete();
    stepped.delete();
    synchronized = 1'b0;
    scrambler = 16'($urandom());
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Sparse SRs, then SRs in any position and several a word
    repeat (3000) send(400, 0);
    repeat (3000) send(6, 0);
    repeat (3000) send(2, 0);
    repeat (5000) send(50, 30);

    // Reset in mid-traffic, with a word in the first clock after it
    for (int r = 0; r < 30; r++) begin
      reset_descrambler();
      repeat ($urandom_range(1, 80)) send(20, 50);
    end
    send(1000, 0);

    $display("words checked %0d, SRs %0d", checked, reloads);
    if (checked < 10000) errors++;
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
