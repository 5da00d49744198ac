// Lane 1 crosses into lane 0's clock through a mixed-clock FIFO, and lane 0
// waits in a delay line that matches the FIFO's usual latency. We then find BS
// or SR on both streams and split the distance between them into whole words
// and a remainder of 0 to 3 symbols. Lane 0 takes the remainder, and the words
// go to the earlier lane. The outputs are checked at every line start, and
// two mismatches in a row start a new measurement.
module lane_deskew (
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] lane0_symbols_in,
  input  logic [39:0] lane1_symbols_in,
  input  logic        lane1_in_step_in,
  output logic [39:0] lane0_symbols,
  output logic [39:0] lane1_symbols,
  output logic        lane1_in_step,
  output logic        aligned,
  output logic [4:0]  skew
);

  import mso_pkg::*;

  // The matching tap is one word short of the FIFO's usual latency, so lane 1
  // can be the later lane by up to 20 symbols and the measured distance is
  // REPORT_BIAS symbols above the skew.
  localparam int FIFO_DEPTH = 8;
  localparam int MATCH = 3;
  localparam int WORD_TAPS = 6;
  localparam logic signed [6:0] REPORT_BIAS = 7'sd4;
  localparam logic signed [6:0] LATEST = 7'(4 * WORD_TAPS - 1);
  localparam logic signed [6:0] EARLIEST = -7'(4 * (WORD_TAPS - 1));

  // Four error symbols stand for a missing word
  localparam logic [39:0] EMPTY_WORD = {4{10'h200}};

  typedef enum logic [2:0] {
    SEARCH,
    WAIT_LANE0,
    WAIT_LANE1,
    SETTLE,
    CHECK
  } state_t;

  function automatic logic [3:0] line_starts(input logic [39:0] word);
    for (int i = 0; i < 4; i++) begin
      line_starts[i] = (word[10*i+:10] == {2'b01, SYM_BS}) || (word[10*i+:10] == {2'b01, SYM_SR});
    end
  endfunction

  function automatic logic [1:0] position(input logic [3:0] starts);
    position = '0;
    for (int i = 0; i < 4; i++) begin
      if (starts[i]) position = 2'(i);
    end
  endfunction

  logic               lane1_empty;
  logic               lane1_reading;
  logic [40:0]        lane1_fifo_data;
  logic [39:0]        lane0_raw [MATCH+1];
  logic [39:0]        lane0_shifted [WORD_TAPS];
  logic [39:0]        lane1_words [WORD_TAPS];
  logic [WORD_TAPS-1:0] lane1_steps;
  logic [79:0]        lane0_pair;
  logic [3:0]         lane0_raw_starts;
  logic [3:0]         lane1_raw_starts;
  logic [3:0]         lane0_out_starts;
  logic [3:0]         lane1_out_starts;
  logic [1:0]         lane0_position;
  logic [1:0]         lane1_position;
  state_t             state;
  logic               mismatch_once;
  logic [2:0]         wait_count;
  logic [1:0]         first_position;
  logic signed [6:0]  elapsed;
  logic signed [6:0]  distance;
  logic               distance_valid;
  logic signed [6:0]  reported;
  logic [1:0]         lane0_symbol_delay;
  logic [2:0]         lane0_word_delay;
  logic [2:0]         lane1_word_delay;

  // Lane 1 into lane 0's clock
  mixed_clock_fifo #(
    .DEPTH       (FIFO_DEPTH),
    .WIDTH       (41),
    .SHARED_RESET(1'b1)
  ) u_lane1_fifo (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write_clk   (lane1_clk),
    .write_rst_n (lane1_rst_n),
    .write_enable(1'b1),
    .write_data  ({lane1_in_step_in, lane1_symbols_in}),
    .write_full  (),
    .write_ready (),
    .read_clk    (lane0_clk),
    .read_rst_n  (lane0_rst_n),
    .read_enable (lane1_reading),
    .read_data   (lane1_fifo_data),
    .read_empty  (lane1_empty),
    .read_ready  ()
  );

  // Reading starts one clock after the first word shows, which keeps one
  // word in hand against a late pointer. An empty FIFO starts that again.
  always_ff @(posedge lane0_clk or negedge lane0_rst_n) begin
    if (!lane0_rst_n) lane1_reading <= 1'b0;
    else lane1_reading <= !lane1_empty;
  end

  // Delay lines
  always_ff @(posedge lane0_clk or negedge lane0_rst_n) begin
    if (!lane0_rst_n) begin
      lane0_raw <= '{default: '0};
      lane0_shifted <= '{default: '0};
      lane1_words <= '{default: EMPTY_WORD};
      lane1_steps <= '0;
    end else begin
      lane0_raw[0] <= lane0_symbols_in;
      for (int i = 1; i <= MATCH; i++) lane0_raw[i] <= lane0_raw[i-1];
      lane0_shifted[0] <= lane0_pair[40-10*lane0_symbol_delay+:40];
      for (int i = 1; i < WORD_TAPS; i++) lane0_shifted[i] <= lane0_shifted[i-1];
      lane1_words[0] <= (lane1_reading && !lane1_empty) ? lane1_fifo_data[39:0] : EMPTY_WORD;
      lane1_steps[0] <= lane1_reading && !lane1_empty && lane1_fifo_data[40];
      for (int i = 1; i < WORD_TAPS; i++) lane1_words[i] <= lane1_words[i-1];
      lane1_steps[WORD_TAPS-1:1] <= lane1_steps[WORD_TAPS-2:0];
    end
  end

  assign lane0_pair = {lane0_raw[MATCH-1], lane0_raw[MATCH]};

  // Outputs
  always_ff @(posedge lane0_clk or negedge lane0_rst_n) begin
    if (!lane0_rst_n) begin
      lane0_symbols <= '0;
      lane1_symbols <= EMPTY_WORD;
      lane1_in_step <= 1'b0;
    end else begin
      lane0_symbols <= lane0_shifted[lane0_word_delay];
      lane1_symbols <= lane1_words[lane1_word_delay];
      lane1_in_step <= lane1_steps[lane1_word_delay];
    end
  end

  // Line starts on the measurement taps, registered, and on the outputs
  always_ff @(posedge lane0_clk or negedge lane0_rst_n) begin
    if (!lane0_rst_n) begin
      lane0_raw_starts <= '0;
      lane1_raw_starts <= '0;
    end else begin
      lane0_raw_starts <= line_starts(lane0_raw[MATCH]);
      lane1_raw_starts <= line_starts(lane1_words[0]);
    end
  end

  assign lane0_out_starts = line_starts(lane0_symbols);
  assign lane1_out_starts = line_starts(lane1_symbols);
  assign lane0_position = position(lane0_raw_starts);
  assign lane1_position = position(lane1_raw_starts);

  // Distance of lane 1's line start behind lane 0's, in symbols
  always_comb begin
    elapsed = 7'({wait_count, 2'b00}) + 7'sd4;
    case (state)
      WAIT_LANE1: begin
        distance = elapsed + 7'(lane1_position) - 7'(first_position);
        distance_valid = |lane1_raw_starts;
      end
      WAIT_LANE0: begin
        distance = 7'(first_position) - elapsed - 7'(lane0_position);
        distance_valid = |lane0_raw_starts;
      end
      SEARCH: begin
        distance = 7'(lane1_position) - 7'(lane0_position);
        distance_valid = (|lane0_raw_starts) && (|lane1_raw_starts);
      end
      default: begin
        distance = 7'(lane1_position) - 7'(lane0_position);
        distance_valid = 1'b0;
      end
    endcase
    reported = distance - REPORT_BIAS;
  end

  // Measurement, settling and check
  always_ff @(posedge lane0_clk or negedge lane0_rst_n) begin
    if (!lane0_rst_n) begin
      state <= SEARCH;
      mismatch_once <= 1'b0;
      wait_count <= '0;
      first_position <= '0;
      lane0_symbol_delay <= '0;
      lane0_word_delay <= '0;
      lane1_word_delay <= '0;
      aligned <= 1'b0;
      skew <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
      if (distance_valid) begin
        if (distance >= EARLIEST && distance <= LATEST) begin
          lane0_symbol_delay <= distance[1:0];
          lane0_word_delay <= distance[6] ? 3'd0 : distance[4:2];
          lane1_word_delay <= distance[6] ? 3'(-(distance >>> 2)) : 3'd0;
          skew <= (reported < -7'sd16) ? 5'h10 : (reported > 7'sd15) ? 5'h0f : reported[4:0];
          state <= SETTLE;
        end else begin
          state <= SEARCH;
        end
        wait_count <= '0;
      end else begin
        case (state)
          SEARCH: begin
            wait_count <= '0;
            if (|lane0_raw_starts) begin
              first_position <= lane0_position;
              state <= WAIT_LANE1;
            end else if (|lane1_raw_starts) begin
              first_position <= lane1_position;
              state <= WAIT_LANE0;
            end
          end
          WAIT_LANE0, WAIT_LANE1: begin
            if (wait_count == 3'(WORD_TAPS)) state <= SEARCH;
          end
          SETTLE: begin
            if (wait_count == 3'd7) state <= CHECK;
          end
          // One line start that differs is taken as an errored symbol on
          // one lane, since a skew that really moved differs again at the
          // next line start
          default: begin
            if ((|lane0_out_starts) || (|lane1_out_starts)) begin
              if (lane0_out_starts == lane1_out_starts) begin
                aligned <= 1'b1;
                mismatch_once <= 1'b0;
              end else if (aligned && !mismatch_once) begin
                mismatch_once <= 1'b1;
              end else begin
                aligned <= 1'b0;
                state <= SEARCH;
              end
            end
          end
        endcase
      end
    end
  end

endmodule
