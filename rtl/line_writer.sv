// Writes one segment's entries into its line RAMs, one line a RAM. A header
// claims the next RAM in turn unless all four are held (an overflow, and the
// line is dropped), and pair k goes to address k with even parity of each
// 15-bit quarter in bits 63:60. A header before the 480th pair reuses the RAM
// of the incomplete line, which is how that line is discarded.
module line_writer (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Entries from the segment
  input  logic                                entry_valid,
  input  logic                                entry_header,
  input  logic [mso_pkg::PAIR_BITS-1:0]       entry_pair,

  // Queue of held lines
  input  logic                                queue_full,
  input  logic [1:0]                          next_ram,
  output logic                                line_header,
  output logic                                line_claim,
  output logic                                line_complete,
  output logic [mso_pkg::LINE_BITS-1:0]       header_line,
  output logic                                header_parity,
  output logic                                line_overflow,

  // RAM write request
  output logic                                write_request,
  output logic [1:0]                          write_ram,
  output logic [mso_pkg::RAM_ADDR_BITS-1:0]   write_address,
  output logic [mso_pkg::RAM_DATA_BITS-1:0]   write_data
);

  localparam int QUARTER_BITS = mso_pkg::PAIR_BITS / 4;
  localparam logic [mso_pkg::RAM_ADDR_BITS-1:0] LAST_PAIR = mso_pkg::RAM_ADDR_BITS'(mso_pkg::PAIRS_PER_LINE - 1);

  logic                              writing;
  logic [mso_pkg::RAM_ADDR_BITS-1:0] pair_count;
  logic                              header;
  logic                              claim;
  logic                              header_clk;
  logic [3:0]                        parity;

  // Entry decode
  assign header = entry_valid & entry_header;
  assign write_request = entry_valid & ~entry_header & writing;
  assign claim = header & ~writing & ~queue_full;

  // Line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      pair_count <= '0;
      write_ram <= '0;
    end else if (header) begin
      writing <= writing | ~queue_full;
      pair_count <= '0;
      if (claim) write_ram <= next_ram;
    end else if (write_request) begin
      writing <= (pair_count != LAST_PAIR);
      pair_count <= pair_count + 1'b1;
    end
  end

  // Line events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_header <= 1'b0;
      line_claim <= 1'b0;
      line_complete <= 1'b0;
      line_overflow <= 1'b0;
    end else begin
      line_header <= header & (writing | ~queue_full);
      line_claim <= claim;
      line_complete <= write_request & (pair_count == LAST_PAIR);
      line_overflow <= header & ~writing & queue_full;
    end
  end

  // Line number and frame parity of the header
  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (header),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_line <= '0;
      header_parity <= 1'b0;
    end else begin
      header_line <= entry_pair[mso_pkg::LINE_BITS-1:0];
      header_parity <= entry_pair[mso_pkg::LINE_BITS];
    end
  end

  // Word with parity
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      parity[q] = ^entry_pair[q*QUARTER_BITS +: QUARTER_BITS];
    end
  end

  assign write_address = pair_count;
  assign write_data = {parity, entry_pair};

endmodule
