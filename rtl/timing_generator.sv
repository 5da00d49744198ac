// Panel line and frame timing. Free-running, it starts a line every
// FR_LINE_PERIOD clocks (never fewer than 490) for VACTIVE active lines and then
// counts the blanking periods up to FR_FRAME_LINES. A free-run frame that ends
// with the aligner ready to acquire is followed by one silent frame, timed
// alike but without strobes. Locked, its active lines start only on the
// aligner's command, but it still times the blanking after the last active
// line, and it holds at the frame's end until told to go on.
module timing_generator (
  input  logic                          clk,
  input  logic                          rst_n,

  // Timing in force
  input  logic [mso_pkg::LINE_BITS-1:0] vactive,
  input  logic [mso_pkg::LINE_BITS-1:0] fr_line_period,
  input  logic [mso_pkg::LINE_BITS-1:0] fr_frame_lines,

  // Aligner
  input  logic                          free_running,
  input  logic                          silent,
  input  logic                          frame_hold,
  input  logic                          start_command,
  input  logic [mso_pkg::LINE_BITS-1:0] start_line,
  input  logic                          start_pattern,
  output logic                          blanking,
  output logic                          holding,
  output logic                          frame_due,

  // Line strobes
  output logic                          line_start,
  output logic                          frame_start,
  output logic [9:0]                    pattern_row,
  output logic                          line_pattern
);

  localparam logic [mso_pkg::LINE_BITS-1:0] LEAST_PERIOD = mso_pkg::LINE_BITS'(490);

  typedef enum logic [1:0] {
    INIT,
    ACTIVE,
    BLANK,
    HOLD
  } phase_t;

  phase_t                        phase;
  logic [mso_pkg::LINE_BITS-1:0] period_length;
  logic [mso_pkg::LINE_BITS-1:0] period_count;
  logic                          period_end;
  logic [mso_pkg::LINE_BITS-1:0] next_line;
  logic                          active_end;
  logic                          frame_end;
  logic                          next_frame;
  logic [mso_pkg::LINE_BITS-1:0] line_number;

  // Line period, clamped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) period_length <= '0;
    else period_length <= (fr_line_period < LEAST_PERIOD) ? LEAST_PERIOD : fr_line_period;
  end

  assign period_end = (phase != INIT) & (phase != HOLD) & (period_count == period_length);

  // Position in the frame, compared ahead of the period's end
  assign next_line = line_number + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_end <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      active_end <= (next_line >= vactive);
      frame_end <= (next_line >= fr_frame_lines);
    end
  end

  // A frame that ends free-running starts the next one at once
  assign next_frame = free_running & ~silent;

  // Phase, line and period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= INIT;
      line_number <= '0;
      period_count <= mso_pkg::LINE_BITS'(1);
      line_start <= 1'b0;
      frame_start <= 1'b0;
      line_pattern <= 1'b0;
      frame_due <= 1'b0;
    end else begin
      line_start <= 1'b0;
      frame_start <= 1'b0;
      frame_due <= 1'b0;
      period_count <= period_end ? mso_pkg::LINE_BITS'(1) : period_count + 1'b1;
      if (start_command) begin
        phase <= ACTIVE;
        line_number <= start_line;
        period_count <= mso_pkg::LINE_BITS'(1);
        line_start <= 1'b1;
        frame_start <= (start_line == '0);
        line_pattern <= start_pattern;
      end else if (phase == INIT) begin
        phase <= BLANK;
        line_number <= vactive;
      end else if (period_end & (phase == BLANK | active_end) & frame_end) begin
        phase <= next_frame ? ACTIVE : HOLD;
        line_number <= '0;
        line_start <= next_frame & ~frame_hold;
        frame_start <= next_frame & ~frame_hold;
        line_pattern <= 1'b1;
        frame_due <= ~next_frame | frame_hold;
      end else if (period_end & (phase == BLANK | active_end)) begin
        phase <= BLANK;
        line_number <= next_line;
      end else if (period_end & free_running) begin
        line_number <= next_line;
        line_start <= ~silent;
      end
    end
  end

  assign pattern_row = line_number[9:0];
  assign blanking = (phase == BLANK);
  assign holding = (phase == HOLD);

endmodule
