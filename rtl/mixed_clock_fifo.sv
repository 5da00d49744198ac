// FIFO between two unrelated clocks. As in the circular FIFO of "Low-Latency
// Interfaces for Mixed-Timing Domains", entries stay where they are written
// and only the pointers cross. The pointers count through a cyclic Gray code
// of 2*DEPTH states, the middle of the reflected code of the next power of
// two, so that every step changes one bit for any depth, the wrap included.
// A reset of either side empties both sides and holds writes off until both
// have left reset. Each side clears at once only on its own reset, and on the
// other side's reset only at its own edges, once it sees the other side stop.
// Until then, for up to two clocks before read_ready falls, the reader can
// take entries that were never written, and it must drop them.
module mixed_clock_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 40,
  // Both sides reset from the same pin, so every reader of either side
  // resets with it and the short paths of test mode serve
  parameter bit SHARED_RESET = 1'b0
) (
  input  logic             scan_en,
  input  logic             test_mode,

  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_ready,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic             read_ready
);

  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int HALF = 2 ** (POINTER_BITS - 1);
  localparam int FIRST = HALF - DEPTH;

  // Code of slot (lap, address): indices FIRST to HALF+DEPTH-1 of the reflected code
  function automatic logic [POINTER_BITS-1:0] gray_code(input logic lap, input logic [ADDRESS_BITS-1:0] address);
    logic [POINTER_BITS-1:0] index;
    index = (lap ? POINTER_BITS'(HALF) : POINTER_BITS'(FIRST)) + POINTER_BITS'(address);
    return index ^ (index >> 1);
  endfunction

  localparam logic [POINTER_BITS-1:0] EMPTY_GRAY = gray_code(1'b0, '0);
  localparam logic [POINTER_BITS-1:0] FULL_GRAY = gray_code(1'b1, '0);

  logic                    short_paths;
  logic                    write_side_rst_n;
  logic                    read_side_rst_n;
  logic                    write_own_rst_n;
  logic                    read_own_rst_n;
  logic                    write_clear_n;
  logic                    read_clear_n;
  logic                    storage_rst_n;
  logic                    write_running;
  logic [2:0]              write_cleared_clocks;
  logic                    write_settling;
  logic                    read_running;
  logic [2:0]              read_cleared_clocks;
  logic                    read_settling;
  logic                    read_running_synced;
  logic                    write_running_synced;
  logic                    write_push;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] write_address_next;
  logic                    write_lap;
  logic                    write_lap_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] write_full_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    read_pop;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] read_address_next;
  logic                    read_lap;
  logic                    read_lap_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [WIDTH-1:0]        storage [DEPTH];

  assign short_paths = SHARED_RESET || test_mode;

  // Side resets: either reset, released at an edge of the side's clock
  reset_synchronizer u_write_reset (
    .clk      (write_clk),
    .rst_n_in (write_rst_n & read_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_side_rst_n)
  );

  reset_synchronizer u_read_reset (
    .clk      (read_clk),
    .rst_n_in (read_rst_n & write_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_side_rst_n)
  );

  // Own resets, released as late as the side resets
  reset_synchronizer u_write_own_reset (
    .clk      (write_clk),
    .rst_n_in (write_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_own_rst_n)
  );

  reset_synchronizer u_read_own_reset (
    .clk      (read_clk),
    .rst_n_in (read_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_own_rst_n)
  );

  // Clears at once. The side resets clear only the two running flags, which
  // feed nothing but themselves and the other side's synchronizer. With the
  // short paths they clear the whole side, as the storage.
  assign write_clear_n = short_paths ? write_side_rst_n : write_own_rst_n;
  assign read_clear_n = short_paths ? read_side_rst_n : read_own_rst_n;
  assign storage_rst_n = short_paths ? write_side_rst_n : 1'b1;

  // Running flags
  // A reset of either side drops both flags at once, and a side stops while
  // it sees the other side's flag low. A side raises its flag again once both
  // resets have ended and its pointer has stayed cleared for four clocks,
  // after its own reset or since it stopped, so that the other side's view of
  // that pointer has settled by the time it sees the flag. Both rules hold
  // for clocks within a factor of two.
  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) write_running <= 1'b0;
    else write_running <= short_paths || write_running || (write_cleared_clocks == 3'd4);
  end

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) read_running <= 1'b0;
    else read_running <= short_paths || read_running || (read_cleared_clocks == 3'd4);
  end

  // Each side's view of the other
  // A reset moves a pointer in many bits at once, and the flag that falls
  // with it can reach the other side a clock or two after the move. So for up
  // to two clocks before a side sees the flag low, its view of the pointer
  // can be wrong. The writer then only misjudges full while the reader is in
  // reset. The reader can take entries that were never written, so whatever
  // it takes in the two clocks before read_ready falls must be dropped.
  synchronizer u_read_running_sync (
    .clk  (write_clk),
    .rst_n(write_clear_n),
    .d    (read_running),
    .q    (read_running_synced)
  );

  synchronizer #(
    .WIDTH      (POINTER_BITS),
    .RESET_VALUE(EMPTY_GRAY)
  ) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_clear_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign write_ready = read_running_synced;

  synchronizer u_write_running_sync (
    .clk  (read_clk),
    .rst_n(read_clear_n),
    .d    (write_running),
    .q    (write_running_synced)
  );

  synchronizer #(
    .WIDTH      (POINTER_BITS),
    .RESET_VALUE(EMPTY_GRAY)
  ) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_clear_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign read_ready = short_paths || write_running_synced;

  // Write pointer, cleared while the read side is not seen running
  assign write_full = !write_ready || (read_gray_synced == write_full_gray);

  assign write_push = write_enable && !write_full;

  always_comb begin
    write_address_next = (write_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : write_address + 1'b1;
    write_lap_next = write_lap ^ (write_address == ADDRESS_BITS'(DEPTH - 1));
    write_gray_next = gray_code(write_lap_next, write_address_next);
  end

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_address <= '0;
      write_lap <= 1'b0;
      write_gray <= EMPTY_GRAY;
      write_full_gray <= FULL_GRAY;
      write_cleared_clocks <= '0;
      write_settling <= 1'b1;
    end else begin
      if (write_ready && !write_settling) write_cleared_clocks <= '0;
      else if (write_cleared_clocks != 3'd4) write_cleared_clocks <= write_cleared_clocks + 1'b1;
      if (write_cleared_clocks == 3'd4) write_settling <= 1'b0;
      if (!write_ready) begin
        write_address <= '0;
        write_lap <= 1'b0;
        write_gray <= EMPTY_GRAY;
        write_full_gray <= FULL_GRAY;
      end else if (write_push) begin
        write_address <= write_address_next;
        write_lap <= write_lap_next;
        write_gray <= write_gray_next;
        write_full_gray <= gray_code(!write_lap_next, write_address_next);
      end
    end
  end

`ifndef SYNTHESIS
  // Every write pointer step changes exactly one bit, the wrap included. The
  // check starts at the write side's first reset: a simulation that starts
  // its registers at random values has no valid pointer before it.
  bit write_reset_seen = 1'b0;

  always @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_reset_seen <= 1'b1;
    end else if (write_push && write_reset_seen) begin
      assert ($countones(write_gray_next ^ write_gray) == 1);
    end
  end
`endif

  // Storage, one gated clock an entry. An entry clears only with the short
  // paths, since the read side may still take it after a write side reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk      (write_clk),
      .enable   (write_push && (write_address == ADDRESS_BITS'(entry))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge storage_rst_n) begin
      if (!storage_rst_n) entry_data <= '0;
      else entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Read pointer, cleared while the write side is not seen running
  assign read_empty = !read_ready || (write_gray_synced == read_gray);

  assign read_pop = read_enable && !read_empty;

  always_comb begin
    read_address_next = (read_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : read_address + 1'b1;
    read_lap_next = read_lap ^ (read_address == ADDRESS_BITS'(DEPTH - 1));
    read_gray_next = gray_code(read_lap_next, read_address_next);
  end

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_address <= '0;
      read_lap <= 1'b0;
      read_gray <= EMPTY_GRAY;
      read_cleared_clocks <= '0;
      read_settling <= 1'b1;
    end else begin
      if (read_ready && !read_settling) read_cleared_clocks <= '0;
      else if (read_cleared_clocks != 3'd4) read_cleared_clocks <= read_cleared_clocks + 1'b1;
      if (read_cleared_clocks == 3'd4) read_settling <= 1'b0;
      if (!read_ready) begin
        read_address <= '0;
        read_lap <= 1'b0;
        read_gray <= EMPTY_GRAY;
      end else if (read_pop) begin
        read_address <= read_address_next;
        read_lap <= read_lap_next;
        read_gray <= read_gray_next;
      end
    end
  end

`ifndef SYNTHESIS
  // Every read pointer step changes exactly one bit, the wrap included, from
  // the read side's first reset on, as for the write pointer.
  bit read_reset_seen = 1'b0;

  always @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_reset_seen <= 1'b1;
    end else if (read_pop && read_reset_seen) begin
      assert ($countones(read_gray_next ^ read_gray) == 1);
    end
  end
`endif

  // Read data
  assign read_data = storage[read_address];

endmodule
