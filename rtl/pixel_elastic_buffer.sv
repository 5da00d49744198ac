// Entries of the unpacker from lane 0's clock into the core clock. The core
// side reads one entry a clock whenever the FIFO holds one and delivers it
// while enabled, starting only at a line header. A line-end mark is delivered
// on pix_line_end, with pix_valid low. An overflow of the unpacker
// crosses as a toggle, flipped at most once every four lane clocks so that the
// core side sees every flip. A reset of either side clears the toggle, and
// the core side clears its copy only at its own edges.
module pixel_elastic_buffer (
  input  logic                          scan_en,
  input  logic                          test_mode,

  // Lane side
  input  logic                          lane_clk,
  input  logic                          lane_rst_n,
  input  logic                          entry_valid,
  input  logic [mso_pkg::PAIR_BITS+1:0] entry,
  input  logic                          overflow,
  output logic                          fifo_full,
  output logic                          accept,

  // Core side
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ctl_enable,
  output logic                          pix_valid,
  output logic [mso_pkg::PAIR_BITS-1:0] pix_pair,
  output logic                          pix_line_start,
  output logic                          pix_frame_start,
  output logic                          pix_line_end,
  output logic                          overflow_event
);

  import mso_pkg::*;

  localparam int LINE_START_BIT = PAIR_BITS;
  localparam int FRAME_START_BIT = PAIR_BITS + 1;

  logic                 fifo_empty;
  logic                 fifo_ready;
  logic [PAIR_BITS+1:0] fifo_head;
  logic [1:0]           held_valid;
  logic [PAIR_BITS+1:0] held_entry [2];
  logic                 empty;
  logic [PAIR_BITS+1:0] head;
  logic                 head_header;
  logic                 head_end;
  logic                 enable;
  logic                 delivering;
  logic                 deliver;
  logic                 lane_handshake_rst_n;
  logic                 core_handshake_rst_n;
  logic                 overflow_rst_n;
  logic                 lane_seen_running;
  logic                 lane_running;
  logic                 overflow_toggle;
  logic [1:0]           overflow_holdoff;
  logic                 overflow_synced;
  logic [1:0]           overflow_late;
  logic                 overflow_seen;
  logic                 overflow_previous;

  mixed_clock_fifo #(
    .DEPTH(ELASTIC_ENTRIES),
    .WIDTH(PAIR_BITS + 2)
  ) u_fifo (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write_clk   (lane_clk),
    .write_rst_n (lane_rst_n),
    .write_enable(entry_valid),
    .write_data  (entry),
    .write_full  (fifo_full),
    .write_ready (accept),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_enable (1'b1),
    .read_data   (fifo_head),
    .read_empty  (fifo_empty),
    .read_ready  (fifo_ready)
  );

  // Entries wait two clocks here. After a lane reset the FIFO can hand out
  // entries that were never written for up to two clocks before its
  // read_ready falls, and those are dropped here.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 2'b00;
      held_entry <= '{default: '0};
    end else begin
      held_valid <= {held_valid[0], !fifo_empty} & {2{fifo_ready}};
      held_entry[0] <= fifo_head;
      held_entry[1] <= held_entry[0];
    end
  end

  assign empty = !(held_valid[1] && fifo_ready);
  assign head = held_entry[1];

  // Entry kinds
  // A pair has neither flag, a header the line-start flag (and the
  // frame-start flag for line 0), and a line-end mark the frame-start flag
  // alone.
  assign head_header = head[LINE_START_BIT];
  assign head_end = head[FRAME_START_BIT] && !head[LINE_START_BIT];

  // Delivery, opened and closed at line headers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      delivering <= 1'b0;
    end else begin
      enable <= ctl_enable;
      if (!enable) delivering <= 1'b0;
      else if (!empty && head_header) delivering <= 1'b1;
    end
  end

  assign deliver = !empty && enable && (delivering || head_header);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_valid <= 1'b0;
      pix_line_start <= 1'b0;
      pix_frame_start <= 1'b0;
      pix_line_end <= 1'b0;
      pix_pair <= '0;
    end else begin
      pix_valid <= deliver && !head_end;
      pix_line_start <= deliver && head_header;
      pix_frame_start <= deliver && head_header && head[FRAME_START_BIT];
      pix_line_end <= deliver && head_end;
      if (deliver) pix_pair <= head[PAIR_BITS-1:0];
    end
  end

  // Overflow toggle
  reset_synchronizer u_lane_handshake_reset (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n & core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_handshake_rst_n)
  );

  reset_synchronizer u_core_handshake_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n & lane_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_handshake_rst_n)
  );

  always_ff @(posedge lane_clk or negedge lane_handshake_rst_n) begin
    if (!lane_handshake_rst_n) begin
      overflow_toggle <= 1'b0;
      overflow_holdoff <= '0;
    end else if (overflow_holdoff != '0) begin
      overflow_holdoff <= overflow_holdoff - 1'b1;
    end else if (overflow) begin
      overflow_toggle <= !overflow_toggle;
      overflow_holdoff <= 2'd3;
    end
  end

  // Lane reset as seen in core. The stretched reset clears the toggle at
  // once, and the core copy sees it as lane_running, which changes only at an
  // edge. In test mode every reset bypasses its synchronizers, so there the
  // lane reset clears the core copy at once.
  assign overflow_rst_n = core_rst_n & (core_handshake_rst_n | !test_mode);

  synchronizer u_lane_running_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (core_handshake_rst_n),
    .q    (lane_seen_running)
  );

  assign lane_running = test_mode ? core_handshake_rst_n : lane_seen_running;

  // A reset that clears a set toggle looks like a flip. The toggle takes two
  // stages more than lane_running, so such a flip arrives no sooner than
  // lane_running falls, even when that synchronizer resolves a clock late,
  // and lane_running drops it. Test mode skips the stages.
  synchronizer u_overflow_sync (
    .clk  (core_clk),
    .rst_n(overflow_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_synced)
  );

  always_ff @(posedge core_clk or negedge overflow_rst_n) begin
    if (!overflow_rst_n) begin
      overflow_late <= 2'b00;
      overflow_previous <= 1'b0;
    end else if (!lane_running) begin
      overflow_late <= 2'b00;
      overflow_previous <= 1'b0;
    end else begin
      overflow_late <= {overflow_late[0], overflow_synced};
      overflow_previous <= overflow_seen;
    end
  end

  assign overflow_seen = test_mode ? overflow_synced : overflow_late[1];
  assign overflow_event = lane_running && (overflow_seen ^ overflow_previous);

endmodule
