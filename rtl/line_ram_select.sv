// Registered write or read select of one segment's four line RAMs
module line_ram_select (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // Writer
  input  logic                                        write_request,
  input  logic [1:0]                                  write_ram,
  input  logic [mso_pkg::RAM_ADDR_BITS-1:0]           write_address,
  input  logic [mso_pkg::RAM_DATA_BITS-1:0]           write_data,

  // Reader
  input  logic                                        read_request,
  input  logic [1:0]                                  read_ram,
  input  logic [mso_pkg::RAM_ADDR_BITS-1:0]           read_address,

  // RAM inputs
  output logic [3:0]                                  ram_write,
  output logic [3:0]                                  ram_read,
  output logic [3:0][mso_pkg::RAM_ADDR_BITS-1:0]      ram_address,
  output logic [mso_pkg::RAM_DATA_BITS-1:0]           ram_write_data
);

  logic [3:0] write_select;
  logic [3:0] read_select;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      write_select[r] = write_request & (write_ram == 2'(r));
      read_select[r] = read_request & (read_ram == 2'(r));
    end
  end

  // The aligner never gives the writer and the reader the same RAM, so the
  // write select alone steers the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= '0;
      ram_read <= '0;
      ram_address <= '0;
      ram_write_data <= '0;
    end else begin
      ram_write <= write_select;
      ram_read <= read_select;
      for (int r = 0; r < 4; r++) begin
        ram_address[r] <= write_select[r] ? write_address : read_address;
      end
      ram_write_data <= write_data;
    end
  end

endmodule
