package cp_pkg;

  // window and evaluation
  localparam int WINDOW_DEPTH = 24;
  localparam int EVAL_DELAY = 56;
  localparam int LATE_LIMIT = 40;
  localparam int EARLY_LIMIT = 16;
  localparam int EXPIRE_AGE = 90;
  localparam int RELEASE_DELAY = 96;
  localparam int WINDOW_MAX = 4095;

  // fixed latencies at the partition boundary
  localparam int RESULT_LATENCY = 4;
  localparam int PARTNER_LATENCY = 3;

  // widths
  localparam int TICK_BITS = 20;
  localparam int FINE_BITS = 10;
  localparam int TIME_BITS = TICK_BITS + FINE_BITS;
  localparam int COORD_BITS = 10;
  localparam int SINGLE_BITS = 64;
  localparam int TRIPLE_BITS = 64;

  // scan chains
  localparam int SECTOR_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = 4 * SECTOR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // single fields
  localparam int SINGLE_TICK_LSB = 44;
  localparam int SINGLE_FINE_LSB = 34;
  localparam int SINGLE_CLASS_BIT = 33;
  localparam int SINGLE_X_LSB = 23;
  localparam int SINGLE_Y_LSB = 13;
  localparam int SINGLE_Z_LSB = 3;
  localparam int SINGLE_SECTOR_LSB = 1;

endpackage
