// Pixel pairs from the parser's packed bytes. Each lane's bytes are written
// into a ring of 15 bytes, which holds four 30-bit pixels MSB first at fixed
// places, and a pixel is read straight out of the ring in the clock after its
// last byte arrived. Both lanes share the ring position, so their pixels
// complete together and form a pair. Headers, pairs and line-end marks wait
// in a short skid queue for the elastic buffer, and a line that loses an entry
// there, or that began while accept was low, is dropped up to the next header.
module pixel_unpacker (
  input  logic                          clk,
  input  logic                          rst_n,

  // Packed bytes and line headers from the parser
  input  logic [2:0]                    byte_count,
  input  logic [31:0]                   lane0_bytes,
  input  logic [31:0]                   lane1_bytes,
  input  logic                          line_start,
  input  logic [mso_pkg::LINE_BITS-1:0] line_number,
  input  logic                          frame_parity,
  input  logic                          line_end,
  input  logic [mso_pkg::LINE_BITS-1:0] end_number,
  input  logic                          end_parity,

  // Elastic buffer write side
  input  logic                          accept,
  input  logic                          fifo_full,
  output logic                          entry_valid,
  output logic [mso_pkg::PAIR_BITS+1:0] entry,
  output logic                          overflow
);

  localparam int RING_BYTES = 15;
  localparam int RING_BITS = 8 * RING_BYTES;
  localparam int PIXEL_BITS = mso_pkg::PIXEL_BITS;
  localparam int ENTRY_BITS = mso_pkg::PAIR_BITS + 2;
  localparam int SKID_ENTRIES = 4;
  localparam int HEADER_ZEROS = mso_pkg::PAIR_BITS - mso_pkg::LINE_BITS - 1;
  localparam logic [3:0] LAST_BYTE [4] = '{4'd3, 4'd7, 4'd11, 4'd14};

  // Ring
  logic [3:0]                    ring_position;
  logic [3:0]                    ring_position_next;
  logic [3:0]                    slot_position [4];
  logic [RING_BYTES-1:0]         ring_write;
  logic [7:0]                    ring0_data [RING_BYTES];
  logic [7:0]                    ring1_data [RING_BYTES];
  logic [7:0]                    ring0 [RING_BYTES];
  logic [7:0]                    ring1 [RING_BYTES];
  logic [3:0]                    complete_next;
  logic [3:0]                    first_next;
  logic [3:0]                    first;
  logic                          second;
  logic                          header_pending;
  logic [mso_pkg::LINE_BITS-1:0] header_number;
  logic                          header_parity;
  logic                          end_waiting;
  logic                          end_pending;

  // Pairs
  logic [RING_BITS-1:0]          stream0;
  logic [RING_BITS-1:0]          stream1;
  logic [mso_pkg::PAIR_BITS-1:0] pair_first;
  logic [mso_pkg::PAIR_BITS-1:0] pair_second;
  logic [ENTRY_BITS-1:0]         header_entry;
  logic [ENTRY_BITS-1:0]         end_entry;
  logic [ENTRY_BITS-1:0]         entry_first;
  logic [ENTRY_BITS-1:0]         entry_second;

  // Skid queue
  logic [ENTRY_BITS-1:0]         queue [SKID_ENTRIES];
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    held;
  logic                          discard;
  logic                          end_wanted;
  logic                          read;
  logic                          room_one;
  logic                          room_two;
  logic                          want_first;
  logic                          want_second;
  logic                          write_first;
  logic                          write_second;
  logic                          lost;

  // Ring positions of this clock's bytes, from 0 after a header
  always_comb begin
    logic [4:0] start;
    logic [4:0] sum;
    start = line_start ? 5'd0 : {1'b0, ring_position};
    for (int k = 0; k < 4; k++) begin
      sum = start + 5'(k);
      slot_position[k] = (sum >= 5'(RING_BYTES)) ? 4'(sum - 5'(RING_BYTES)) : sum[3:0];
    end
    sum = start + 5'(byte_count);
    ring_position_next = (sum >= 5'(RING_BYTES)) ? 4'(sum - 5'(RING_BYTES)) : sum[3:0];
  end

  // Ring writes and completed pixels
  always_comb begin
    ring_write = '0;
    complete_next = '0;
    for (int b = 0; b < RING_BYTES; b++) begin
      ring0_data[b] = '0;
      ring1_data[b] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < byte_count) begin
        for (int b = 0; b < RING_BYTES; b++) begin
          if (slot_position[k] == 4'(b)) begin
            ring_write[b] = 1'b1;
            ring0_data[b] = lane0_bytes[8*k+:8];
            ring1_data[b] = lane1_bytes[8*k+:8];
          end
        end
        for (int p = 0; p < 4; p++) begin
          if (slot_position[k] == LAST_BYTE[p]) complete_next[p] = 1'b1;
        end
      end
    end
  end

  // The first completed pixel as a one-hot select
  // Only pixels 2 and 3 can complete in the same clock, so the second pair of
  // a clock is always pixel 3.
  always_comb begin
    first_next = '0;
    for (int p = 3; p >= 0; p--) begin
      if (complete_next[p]) first_next = 4'b0001 << p;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_position <= '0;
      first <= '0;
      second <= 1'b0;
      header_pending <= 1'b0;
      header_number <= '0;
      header_parity <= 1'b0;
      end_waiting <= 1'b0;
      end_pending <= 1'b0;
      for (int b = 0; b < RING_BYTES; b++) begin
        ring0[b] <= '0;
        ring1[b] <= '0;
      end
    end else begin
      ring_position <= ring_position_next;
      first <= first_next;
      second <= complete_next[2] && complete_next[3];
      header_pending <= line_start;
      header_number <= line_number;
      header_parity <= frame_parity;
      end_waiting <= line_end;
      end_pending <= end_waiting && !end_wanted;
      for (int b = 0; b < RING_BYTES; b++) begin
        if (ring_write[b]) begin
          ring0[b] <= ring0_data[b];
          ring1[b] <= ring1_data[b];
        end
      end
    end
  end

  // Pixels at their fixed places, first byte most significant
  always_comb begin
    for (int b = 0; b < RING_BYTES; b++) begin
      stream0[RING_BITS-8-8*b+:8] = ring0[b];
      stream1[RING_BITS-8-8*b+:8] = ring1[b];
    end
    pair_first = '0;
    for (int p = 0; p < 4; p++) begin
      if (first[p]) begin
        pair_first = pair_first | {stream1[RING_BITS-PIXEL_BITS-PIXEL_BITS*p+:PIXEL_BITS],
                                   stream0[RING_BITS-PIXEL_BITS-PIXEL_BITS*p+:PIXEL_BITS]};
      end
    end
    pair_second = {stream1[PIXEL_BITS-1:0], stream0[PIXEL_BITS-1:0]};
  end

  // The parser passes at most three bytes with a header, so a header and a
  // completed pixel never come in the same clock
  assign header_entry = {header_number == '0, 1'b1, HEADER_ZEROS'(0), header_parity, header_number};

  // A line-end mark carries the frame-start flag alone, a code that no header
  // or pair uses. A pixel that the last bytes of its line complete comes in
  // the mark's clock, so the mark then waits a clock to stay behind it. It
  // gives way to a header, whose later number tells the top as much.
  assign end_entry = {1'b1, 1'b0, HEADER_ZEROS'(0), end_parity, end_number};
  assign end_wanted = (end_waiting || end_pending) && !header_pending && first == 4'd0;
  assign entry_first = header_pending ? header_entry : (end_wanted ? end_entry : {2'b00, pair_first});
  assign entry_second = {2'b00, pair_second};

  // Queue space, counting this clock's read
  assign read = accept && held != 3'd0 && !fifo_full;
  assign room_one = held < 3'(SKID_ENTRIES) || read;
  assign room_two = held < 3'(SKID_ENTRIES - 1) || (held < 3'(SKID_ENTRIES) && read);
  assign want_first = header_pending || end_wanted || (first != 4'd0 && !discard);
  assign want_second = second && !discard;
  assign write_first = accept && want_first && room_one;
  assign write_second = accept && want_second && room_two;
  assign lost = accept && ((want_first && !room_one) || (want_second && !room_two));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
      discard <= 1'b1;
      overflow <= 1'b0;
      for (int e = 0; e < SKID_ENTRIES; e++) queue[e] <= '0;
    end else begin
      // Everything is dropped while the elastic buffer is in reset
      if (!accept) begin
        write_pointer <= '0;
        read_pointer <= '0;
        held <= '0;
        discard <= 1'b1;
      end else begin
        write_pointer <= write_pointer + 2'(write_first) + 2'(write_second);
        read_pointer <= read_pointer + 2'(read);
        held <= held + 3'(write_first) + 3'(write_second) - 3'(read);
        if (header_pending) discard <= !write_first;
        else if (lost) discard <= 1'b1;
      end
      overflow <= lost;
      for (int e = 0; e < SKID_ENTRIES; e++) begin
        if (write_first && write_pointer == 2'(e)) queue[e] <= entry_first;
        if (write_second && write_pointer + 2'd1 == 2'(e)) queue[e] <= entry_second;
      end
    end
  end

  assign entry_valid = read;
  assign entry = queue[read_pointer];

endmodule
