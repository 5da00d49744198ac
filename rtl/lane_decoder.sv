// 8b/10b decoder for the four code groups of a lane clock. The first stage
// captures the lane, and the second looks each group up as its 6b and 4b
// sub-blocks, which gives the byte, the K flag and the disparity columns the
// group belongs to. The third stage runs the running disparity through the
// four groups. A group in no column is a code error and one outside the
// current column a disparity error, and both are delivered as data 0x00.
module lane_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] lane_data,
  output logic [39:0] symbols,
  output logic [2:0]  code_error_count,
  output logic [2:0]  disparity_error_count
);

  // Flags of a 6b sub-block, which give its columns, the x.7 codes that take
  // the alternate 4b code in either column, the Kx.7 codes and K28
  localparam logic [5:0] MINUS = 6'b100000;
  localparam logic [5:0] PLUS = 6'b010000;
  localparam logic [5:0] BOTH = 6'b110000;
  localparam logic [5:0] ALTERNATE_MINUS = 6'b001000;
  localparam logic [5:0] ALTERNATE_PLUS = 6'b000100;
  localparam logic [5:0] K_SEVEN = 6'b000010;
  localparam logic [5:0] K28 = 6'b000001;

  logic [39:0] capture;
  logic [7:0]  lookup_value [4];
  logic [3:0]  lookup_k;
  logic [3:0]  lookup_minus;
  logic [3:0]  lookup_plus;
  logic [3:0]  lookup_force;
  logic [3:0]  lookup_forced;
  logic [7:0]  group_value [4];
  logic [3:0]  group_k;
  logic [3:0]  group_minus;
  logic [3:0]  group_plus;
  logic [3:0]  group_force;
  logic [3:0]  group_forced;
  logic        disparity;
  logic        disparity_known;
  logic        disparity_next;
  logic        disparity_known_next;
  logic [39:0] symbols_next;
  logic [3:0]  code_error;
  logic [3:0]  disparity_error;

  // Lane capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) capture <= '0;
    else capture <= lane_data;
  end

  // Pipeline fill after reset
  // The reset value of the capture register is no code group, so the lookups
  // of the first two clocks after reset are not counted as errors.
  logic [1:0] pipeline_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pipeline_filled <= '0;
    else pipeline_filled <= {pipeline_filled[0], 1'b1};
  end

  // Sub-block lookup
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [5:0]  six;
      logic [10:0] six_entry;
      logic [3:0]  four;
      logic [3:0]  four_k28;
      logic [4:0]  low;
      logic [2:0]  high;
      logic        six_minus;
      logic        six_plus;
      logic        k28_six;
      logic        alternate_minus;
      logic        alternate_plus;
      logic        k_seven;
      logic        four_valid;
      logic        four_k28_valid;
      logic [2:0]  six_ones;
      logic [2:0]  four_ones;
      logic        six_force;
      logic        six_forced;
      logic        four_force;
      logic        four_forced;
      logic        minus_middle;
      logic        plus_middle;
      logic        minus_four_ok;
      logic        plus_four_ok;
      logic        pairing_ok;

      six = {capture[10*i], capture[10*i+1], capture[10*i+2], capture[10*i+3], capture[10*i+4], capture[10*i+5]};
      four = {capture[10*i+6], capture[10*i+7], capture[10*i+8], capture[10*i+9]};

      // 5b/6b value, columns and special 4b pairing
      case (six)
        6'b100111: six_entry = {5'd0, MINUS};
        6'b011000: six_entry = {5'd0, PLUS};
        6'b011101: six_entry = {5'd1, MINUS};
        6'b100010: six_entry = {5'd1, PLUS};
        6'b101101: six_entry = {5'd2, MINUS};
        6'b010010: six_entry = {5'd2, PLUS};
        6'b110001: six_entry = {5'd3, BOTH};
        6'b110101: six_entry = {5'd4, MINUS};
        6'b001010: six_entry = {5'd4, PLUS};
        6'b101001: six_entry = {5'd5, BOTH};
        6'b011001: six_entry = {5'd6, BOTH};
        6'b111000: six_entry = {5'd7, MINUS};
        6'b000111: six_entry = {5'd7, PLUS};
        6'b111001: six_entry = {5'd8, MINUS};
        6'b000110: six_entry = {5'd8, PLUS};
        6'b100101: six_entry = {5'd9, BOTH};
        6'b010101: six_entry = {5'd10, BOTH};
        6'b110100: six_entry = {5'd11, BOTH | ALTERNATE_PLUS};
        6'b001101: six_entry = {5'd12, BOTH};
        6'b101100: six_entry = {5'd13, BOTH | ALTERNATE_PLUS};
        6'b011100: six_entry = {5'd14, BOTH | ALTERNATE_PLUS};
        6'b010111: six_entry = {5'd15, MINUS};
        6'b101000: six_entry = {5'd15, PLUS};
        6'b011011: six_entry = {5'd16, MINUS};
        6'b100100: six_entry = {5'd16, PLUS};
        6'b100011: six_entry = {5'd17, BOTH | ALTERNATE_MINUS};
        6'b010011: six_entry = {5'd18, BOTH | ALTERNATE_MINUS};
        6'b110010: six_entry = {5'd19, BOTH};
        6'b001011: six_entry = {5'd20, BOTH | ALTERNATE_MINUS};
        6'b101010: six_entry = {5'd21, BOTH};
        6'b011010: six_entry = {5'd22, BOTH};
        6'b111010: six_entry = {5'd23, MINUS | K_SEVEN};
        6'b000101: six_entry = {5'd23, PLUS | K_SEVEN};
        6'b110011: six_entry = {5'd24, MINUS};
        6'b001100: six_entry = {5'd24, PLUS};
        6'b100110: six_entry = {5'd25, BOTH};
        6'b010110: six_entry = {5'd26, BOTH};
        6'b110110: six_entry = {5'd27, MINUS | K_SEVEN};
        6'b001001: six_entry = {5'd27, PLUS | K_SEVEN};
        6'b001110: six_entry = {5'd28, BOTH};
        6'b101110: six_entry = {5'd29, MINUS | K_SEVEN};
        6'b010001: six_entry = {5'd29, PLUS | K_SEVEN};
        6'b011110: six_entry = {5'd30, MINUS | K_SEVEN};
        6'b100001: six_entry = {5'd30, PLUS | K_SEVEN};
        6'b101011: six_entry = {5'd31, MINUS};
        6'b010100: six_entry = {5'd31, PLUS};
        6'b001111: six_entry = {5'd28, MINUS | K28};
        6'b110000: six_entry = {5'd28, PLUS | K28};
        default: six_entry = '0;
      endcase
      {low, six_minus, six_plus, alternate_minus, alternate_plus, k_seven, k28_six} = six_entry;

      // 3b/4b, complemented for K28 groups of the positive column
      four_k28 = (k28_six && six_plus) ? ~four : four;
      high = 3'd0;
      four_valid = 1'b1;
      case (k28_six ? four_k28 : four)
        4'b1011, 4'b0100: high = 3'd0;
        4'b1001:          high = 3'd1;
        4'b0101:          high = 3'd2;
        4'b1100, 4'b0011: high = 3'd3;
        4'b1101, 4'b0010: high = 3'd4;
        4'b1010:          high = 3'd5;
        4'b0110:          high = 3'd6;
        4'b1110, 4'b0001: high = 3'd7;
        4'b0111, 4'b1000: high = 3'd7;
        default:          four_valid = 1'b0;
      endcase
      four_k28_valid = four_valid && (four_k28 != 4'b1011) && (four_k28 != 4'b1100) && (four_k28 != 4'b1101)
                     && (four_k28 != 4'b1110) && (four_k28 != 4'b0001) && (four_k28 != 4'b0111);

      // Disparity rule of each sub-block
      six_ones = 3'd0;
      for (int b = 0; b < 6; b++) six_ones = six_ones + 3'(six[b]);
      four_ones = 3'd0;
      for (int b = 0; b < 4; b++) four_ones = four_ones + 3'(four[b]);
      six_force = (six_ones != 3'd3) || (six == 6'b000111) || (six == 6'b111000);
      six_forced = (six_ones > 3'd3) || (six == 6'b000111);
      four_force = (four_ones != 3'd2) || (four == 4'b0011) || (four == 4'b1100);
      four_forced = (four_ones > 3'd2) || (four == 4'b0011);

      // 4b sub-block against the disparity it enters with, in each column
      minus_middle = six_force ? six_forced : 1'b0;
      plus_middle = six_force ? six_forced : 1'b1;
      minus_four_ok = minus_middle ? ((four_ones == 3'd1) || (four_ones == 3'd2 && four != 4'b1100))
                                  : ((four_ones == 3'd3) || (four_ones == 3'd2 && four != 4'b0011));
      plus_four_ok = plus_middle ? ((four_ones == 3'd1) || (four_ones == 3'd2 && four != 4'b1100))
                                : ((four_ones == 3'd3) || (four_ones == 3'd2 && four != 4'b0011));

      // Primary and alternate x.7
      pairing_ok = 1'b1;
      if (four == 4'b1110) pairing_ok = !alternate_minus;
      if (four == 4'b0001) pairing_ok = !alternate_plus;
      if (four == 4'b0111) pairing_ok = alternate_minus || k_seven;
      if (four == 4'b1000) pairing_ok = alternate_plus || k_seven;

      lookup_value[i] = {high, low};
      if (k28_six) begin
        lookup_k[i] = 1'b1;
        lookup_minus[i] = six_minus && four_k28_valid;
        lookup_plus[i] = six_plus && four_k28_valid;
      end else begin
        lookup_k[i] = k_seven && (four == 4'b0111 || four == 4'b1000);
        lookup_minus[i] = six_minus && four_valid && minus_four_ok && pairing_ok;
        lookup_plus[i] = six_plus && four_valid && plus_four_ok && pairing_ok;
      end
      lookup_force[i] = six_force || four_force;
      lookup_forced[i] = four_force ? four_forced : six_forced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) group_value[i] <= '0;
      group_k <= '0;
      group_minus <= '0;
      group_plus <= '0;
      group_force <= '0;
      group_forced <= '0;
    end else begin
      for (int i = 0; i < 4; i++) group_value[i] <= lookup_value[i];
      group_k <= lookup_k;
      group_minus <= lookup_minus;
      group_plus <= lookup_plus;
      group_force <= lookup_force;
      group_forced <= lookup_forced;
    end
  end

  // Running disparity through the word
  // Until a group of one column has been seen the disparity is unknown, and
  // a code error does not settle it.
  always_comb begin
    logic current;
    logic known;
    current = disparity;
    known = disparity_known;
    for (int i = 0; i < 4; i++) begin
      code_error[i] = !(group_minus[i] || group_plus[i]);
      disparity_error[i] = !code_error[i] && known && (current ? !group_plus[i] : !group_minus[i]);
      if (code_error[i] || disparity_error[i]) symbols_next[10*i+:10] = {1'b1, 1'b0, 8'h00};
      else symbols_next[10*i+:10] = {1'b0, group_k[i], group_value[i]};
      if (group_force[i]) current = group_forced[i];
      if (group_force[i] && !code_error[i]) known = 1'b1;
    end
    disparity_next = current;
    disparity_known_next = known;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      disparity_known <= 1'b0;
      symbols <= '0;
      code_error_count <= '0;
      disparity_error_count <= '0;
    end else begin
      disparity <= disparity_next;
      disparity_known <= disparity_known_next;
      symbols <= symbols_next;
      code_error_count <= pipeline_filled[1] ? 3'(code_error[0]) + 3'(code_error[1]) + 3'(code_error[2]) + 3'(code_error[3]) : 3'd0;
      disparity_error_count <= 3'(disparity_error[0]) + 3'(disparity_error[1]) + 3'(disparity_error[2])
                             + 3'(disparity_error[3]);
    end
  end

endmodule
