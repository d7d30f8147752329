package spray_pkg;

  // sizing
  localparam int NUM_GROUPS = 8;
  localparam int NUM_UPLINKS = 64;
  localparam int NUM_TILES = 8;
  localparam int NUM_LOCAL_PORTS = 16;
  localparam int NUM_REMOTE_LOADS = 48;
  localparam int FIFO_DEPTH = 8;
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 68;

  // field widths
  localparam int IN_WIDTH = 96;
  localparam int OUT_WIDTH = 128;
  localparam int LOAD_WIDTH = 4;
  localparam int COUNT_WIDTH = 20;
  localparam int PSN_WIDTH = 12;
  localparam int LENGTH_WIDTH = 14;
  localparam int GROUP_WIDTH = 5;
  localparam int UPLINK_WIDTH = 6;
  localparam int THRESHOLD_WIDTH = 10;
  localparam int TM_CREDIT_WIDTH = 5;
  localparam int CELL_WIDTH = 1024;

  // link restart
  localparam int READY_HOLD_CYCLES = 16;

  // descriptor kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // ingress descriptor fields
  localparam int KIND_LSB = 0;
  localparam int GROUP_LSB = 2;
  localparam int LENGTH_LSB = 7;
  localparam int MASK_LSB = 21;
  localparam int THRESHOLD_LSB = 85;

  // stamped descriptor fields
  localparam int UPLINK_LSB = 96;
  localparam int PSN_LSB = 102;
  localparam int TILE_ID_LSB = 114;
  localparam int QUADRANT_ID_LSB = 117;
  localparam int FLAG_RESTART = 119;
  localparam int FLAG_FALLBACK = 120;
  localparam int FLAG_UNROUTABLE = 121;
  localparam int FLAG_CONFIG = 122;

endpackage
