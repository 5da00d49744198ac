// Descrambler for four symbols a clock, x^16 + x^5 + x^4 + x^3 + 1 run eight
// steps a symbol. The keys of the word are XOR trees of the state, whose
// masks are worked out at elaboration by running the register symbolically.
// An SR reloads 0xFFFF without a step, so a symbol behind an SR in the same
// word takes a constant key and the state after such a word is a constant.
module lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] symbols_in,
  output logic [39:0] symbols_out,
  output logic        in_step
);

  localparam logic [15:0] SEED = 16'hFFFF;
  localparam logic [15:0] TAPS = 16'h0039;

  // The register run 32 steps on symbols. Entries 0 to 31 are the masks of
  // the key bits and entries 32 to 47 those of the state after the word, and
  // bit b of a mask is set when state bit b at the word start feeds that bit.
  function automatic logic [47:0][15:0] symbolic_run();
    logic [15:0][15:0] state;
    logic [47:0][15:0] masks;
    for (int b = 0; b < 16; b++) state[b] = 16'(1) << b;
    for (int step = 0; step < 32; step++) begin
      logic [15:0] feedback;
      masks[step] = state[15];
      feedback = state[15];
      for (int b = 15; b > 0; b--) state[b] = state[b-1] ^ (TAPS[b] ? feedback : 16'h0000);
      state[0] = feedback;
    end
    for (int b = 0; b < 16; b++) masks[32+b] = state[b];
    return masks;
  endfunction

  // Keys of the symbols after an SR, and the state after 0 to 3 symbols
  function automatic logic [31:0] seed_keys();
    logic [15:0] state;
    logic [31:0] keys;
    state = SEED;
    for (int step = 0; step < 32; step++) begin
      keys[step] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? TAPS : 16'h0000);
    end
    return keys;
  endfunction

  function automatic logic [3:0][15:0] seed_states();
    logic [15:0]      state;
    logic [3:0][15:0] states;
    state = SEED;
    for (int symbol = 0; symbol < 4; symbol++) begin
      states[symbol] = state;
      for (int step = 0; step < 8; step++) state = {state[14:0], 1'b0} ^ (state[15] ? TAPS : 16'h0000);
    end
    return states;
  endfunction

  localparam logic [47:0][15:0] MASK = symbolic_run();
  localparam logic [31:0] SEED_KEY = seed_keys();
  localparam logic [3:0][15:0] SEED_STATE = seed_states();

  logic [15:0] state;
  logic [15:0] state_advanced;
  logic [15:0] state_next;
  logic [31:0] key;
  logic [39:0] symbols_next;
  logic        reloaded;

  // Keys and next state from the state
  always_comb begin
    for (int step = 0; step < 32; step++) key[step] = ^(state & MASK[step]);
    for (int b = 0; b < 16; b++) state_advanced[b] = ^(state & MASK[32+b]);
  end

  // SR placement and the data XOR
  always_comb begin
    logic [1:0] distance;
    reloaded = 1'b0;
    distance = 2'd0;
    for (int i = 0; i < 4; i++) begin
      logic [9:0] symbol;
      logic [7:0] symbol_key;
      symbol = symbols_in[10*i+:10];
      symbol_key = reloaded ? SEED_KEY[8*distance+:8] : key[8*i+:8];
      symbols_next[10*i+:10] = symbol;

      // Error symbols keep their 0x00 but still take their steps, as the
      // symbol sent in their place did
      if (symbol[9:8] == 2'b00) symbols_next[10*i+:8] = symbol[7:0] ^ symbol_key;
      if (symbol == {2'b01, mso_pkg::SYM_SR}) begin
        reloaded = 1'b1;
        distance = 2'd0;
      end else if (reloaded) begin
        distance = distance + 2'd1;
      end
    end
    state_next = reloaded ? SEED_STATE[distance] : state_advanced;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
      symbols_out <= '0;
      in_step <= 1'b0;
    end else begin
      state <= state_next;
      symbols_out <= symbols_next;
      in_step <= in_step || reloaded;
    end
  end

endmodule
