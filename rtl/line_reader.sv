// Reads one segment's part of each panel line, one pair a clock, at a fixed
// latency from the line start. The aligner names the RAM to read, or none, in
// which case the reader gives 480 blank pairs. The read begins three clocks
// after the line start so that the first pair meets the line strobe's timing
// at the pins, and every word read is checked against its parity bits.
module line_reader (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // Line start and the aligner's choice
  input  logic                                        line_start,
  input  logic                                        line_show,
  input  logic [1:0]                                  line_ram,

  // RAM read request
  output logic                                        read_request,
  output logic [1:0]                                  read_ram,
  output logic [mso_pkg::RAM_ADDR_BITS-1:0]           read_address,
  output logic                                        read_done,

  // Capture registers of the four RAMs
  input  logic [3:0][mso_pkg::RAM_DATA_BITS-1:0]      ram_data,

  // Pairs to the formatter
  output logic                                        pair_valid,
  output logic [mso_pkg::PAIR_BITS-1:0]               pair_data,
  output logic                                        parity_error
);

  localparam int QUARTER_BITS = mso_pkg::PAIR_BITS / 4;
  localparam logic [mso_pkg::RAM_ADDR_BITS-1:0] LAST_PAIR = mso_pkg::RAM_ADDR_BITS'(mso_pkg::PAIRS_PER_LINE - 1);

  logic [1:0]                        start_delay;
  logic                              show;
  logic                              active;
  logic [mso_pkg::RAM_ADDR_BITS-1:0] address;
  logic [2:0]                        valid_delay;
  logic [2:0]                        show_delay;
  logic [mso_pkg::RAM_DATA_BITS-1:0] transport;
  logic                              check;
  logic [3:0]                        parity_fault;

  // Line choice, held for the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      show <= 1'b0;
      read_ram <= '0;
    end else if (line_start) begin
      show <= line_show;
      read_ram <= line_ram;
    end
  end

  // Address counter. The RAM is handed back as its last address goes to
  // the RAM's address register, a clock before the access. A write to it
  // must first pass a header and a pair through the writer, so it reaches
  // the RAM two clocks after that access at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      active <= 1'b0;
      address <= '0;
      read_done <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], line_start};
      read_done <= active & (address == LAST_PAIR - 1'b1);
      if (start_delay[1]) begin
        active <= 1'b1;
        address <= '0;
      end else if (active) begin
        active <= (address != LAST_PAIR);
        address <= address + 1'b1;
      end
    end
  end

  assign read_request = active & show;
  assign read_address = address;

  // Address register, RAM and capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      show_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], active};
      show_delay <= {show_delay[1:0], read_request};
    end
  end

  // Segment read mux and transport register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      check <= 1'b0;
      transport <= '0;
    end else begin
      pair_valid <= valid_delay[2];
      check <= show_delay[2];
      transport <= show_delay[2] ? ram_data[read_ram] : '0;
    end
  end

  assign pair_data = transport[mso_pkg::PAIR_BITS-1:0];

  // Parity check
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      parity_fault[q] = ^{transport[mso_pkg::PAIR_BITS+q], transport[q*QUARTER_BITS +: QUARTER_BITS]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) parity_error <= 1'b0;
    else parity_error <= check & (|parity_fault);
  end

endmodule
