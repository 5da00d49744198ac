package mso_pkg;

  // Elastic-buffer depth, the sizing parameter (accepted 6 to 30)
  localparam int ELASTIC_ENTRIES = 30;

  // Segment geometry
  localparam int PAIRS_PER_LINE = 480;
  localparam int PIXEL_BITS = 30;
  localparam int PAIR_BITS = 2 * PIXEL_BITS;
  localparam int LINE_BITS = 12;

  // Line RAMs
  localparam int RAMS_PER_SEGMENT = 4;
  localparam int RAM_ADDR_BITS = 9;
  localparam int RAM_DATA_BITS = 64;

  // Status window of a partition
  localparam int STATUS_ADDR_BITS = 4;

  // Control symbols, as 8-bit values with the K flag set
  localparam logic [7:0] SYM_BS = 8'hBC;  // K28.5
  localparam logic [7:0] SYM_SR = 8'h1C;  // K28.0
  localparam logic [7:0] SYM_BE = 8'hFB;  // K27.7
  localparam logic [7:0] SYM_FS = 8'hFE;  // K30.7
  localparam logic [7:0] SYM_FE = 8'hF7;  // K23.7
  localparam logic [7:0] SYM_SS = 8'h5C;  // K28.2
  localparam logic [7:0] SYM_SE = 8'hFD;  // K29.7

endpackage
