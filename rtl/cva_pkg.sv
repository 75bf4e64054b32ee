package cva_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int SLOTS = 8;
  localparam int CHANNELS = 4;
  localparam int TAPS = 27;
  localparam int GROUPS = SLOTS / LANES;

  // Frame geometry
  localparam int FRAME_COLS = 1280;
  localparam int MAX_ROWS = 800;
  localparam int STRIPS = 4;
  localparam int STRIP_COLS = 320;
  localparam int TILE_COLS = STRIP_COLS + 2;

  // Words at the ports
  localparam int COST_W = 264;
  localparam int OUT_W = 280;
  localparam int BASE_LSB = 256;
  localparam int DISP_LSB = 264;
  localparam int STRIP_LSB = 276;
  localparam int ROW_END_BIT = 278;
  localparam int PASS_END_BIT = 279;

  // Configuration fields
  localparam int ROWS_W = 10;
  localparam int SHIFT_W = 5;
  localparam int KERN_ADDR_W = 6;
  localparam int KERN_WORDS = 54;

  // Arithmetic
  localparam int ACC_W = 24;
  localparam int PARTIAL_W = 18;
  localparam int PRODUCT_W = 15;
  localparam int PRODUCT_OFFSET = 127 * 128;
  localparam int DISP_W = 12;

  // Radix-4 Booth digits of a weight, each held as {negative, two, one}
  localparam int DIGITS = 4;
  localparam int DIGIT_W = 3;
  localparam int CODE_W = CHANNELS * CHANNELS * DIGITS * DIGIT_W;
  localparam int DIGIT_COPIES = LANES / 2;

  // Scan chains
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_PORTS = TOP_CHAINS + STRIPS * TILE_CHAINS;

endpackage
