// Scanout port of one segment. It forms the port word from the read pairs or,
// on free-run lines, from the test pattern, adds the strobes, and keeps the
// frame's CRC-32 of the pairs sent. The pins are driven from the falling edge
// of the clock so that the data sits in the strip's capture window.
module scanout_formatter #(
  parameter int SEGMENT = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Line timing
  input  logic                               line_start,
  input  logic                               frame_start,
  input  logic                               line_pattern,
  input  logic [9:0]                         pattern_row,

  // Pairs from the reader
  input  logic                               pair_valid,
  input  logic [mso_pkg::PAIR_BITS-1:0]      pair_data,

  // Port
  output logic [mso_pkg::PAIR_BITS-1:0]      port_data,
  output logic                               port_de,
  output logic                               port_ls,
  output logic                               port_fs,

  // CRC of the last complete frame
  output logic [31:0]                        frame_crc
);

  localparam int PB = mso_pkg::PAIR_BITS;
  localparam int PATTERN_BITS = $bits(pattern_row);
  localparam logic [PATTERN_BITS-1:0] COLUMN_BASE = PATTERN_BITS'(960 * SEGMENT);
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // Each bit of the CRC after a pair is the parity of some bits of the CRC
  // before it and of the pair. The masks come from running the serial CRC,
  // bit 59 first, on the terms {crc, pair} instead of on values.
  function automatic logic [31:0][PB+31:0] crc_terms();
    logic [31:0][PB+31:0] state;
    logic [PB+31:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
      state[j][PB+j] = 1'b1;
    end
    for (int i = PB - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = ~feedback[i];
      for (int j = 31; j > 0; j--) begin
        state[j] = state[j-1] ^ (CRC_POLY[j] ? feedback : '0);
      end
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][PB+31:0] CRC_TERMS = crc_terms();

  logic [PATTERN_BITS-1:0]           column;
  logic [PATTERN_BITS-1:0]           odd_column;
  logic [PB-1:0]                     pattern;
  logic [PB-1:0]                     word;
  logic [PB-1:0]                     sent_data;
  logic                              sent_de;
  logic                              sent_ls;
  logic                              sent_fs;
  logic [31:0]                       crc;
  logic [31:0]                       crc_next;
  logic                              store_clk;

  // Test pattern
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) column <= COLUMN_BASE;
    else if (line_start) column <= COLUMN_BASE;
    else if (pair_valid) column <= column + PATTERN_BITS'(2);
  end

  assign odd_column = {column[PATTERN_BITS-1:1], 1'b1};
  assign pattern = {odd_column, pattern_row, odd_column ^ pattern_row, column, pattern_row, column ^ pattern_row};

  // Port word
  always_comb begin
    if (!pair_valid) word = '0;
    else if (line_pattern) word = pattern;
    else word = pair_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_data <= '0;
      sent_de <= 1'b0;
      sent_ls <= 1'b0;
      sent_fs <= 1'b0;
    end else begin
      sent_data <= word;
      sent_de <= pair_valid;
      sent_ls <= line_start;
      sent_fs <= frame_start;
    end
  end

  // Output registers on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_de <= 1'b0;
      port_ls <= 1'b0;
      port_fs <= 1'b0;
    end else begin
      port_data <= sent_data;
      port_de <= sent_de;
      port_ls <= sent_ls;
      port_fs <= sent_fs;
    end
  end

  // Frame CRC
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^({crc, sent_data} & CRC_TERMS[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) crc <= '1;
    else if (sent_fs) crc <= '1;
    else if (sent_de) crc <= crc_next;
  end

  // Stored once a frame
  clock_gate u_store_gate (
    .clk      (clk),
    .enable   (sent_fs),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) frame_crc <= '0;
    else frame_crc <= crc;
  end

endmodule
