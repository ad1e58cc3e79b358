// Monal-PE shared parameters
package monal_pkg;

  // sizing parameter: window rows scored per point (2 to 4)
  localparam int WINDOW_ROWS = 4;

  // translations per point
  localparam int WINDOW_COLS = 16;
  localparam int LANES = WINDOW_COLS * WINDOW_ROWS;

  // image sizes
  localparam int FRAME_COLS = 640;
  localparam int FRAME_ROWS = 512;
  localparam int BIN_COLS = 160;
  localparam int BIN_ROWS = 128;
  localparam int CROP_SIZE = 128;
  localparam int CROP_X_MAX = 32;

  // map and template formats
  localparam int MAP_WORDS = 1024;
  localparam int TEMPLATE_POINTS = 256;
  localparam int TEMPLATE_WORDS = 128;
  localparam int SILHOUETTE_BEATS = 512;
  localparam int CANDIDATES = 8;

  // partitions
  localparam int PARTITIONS = 4;
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_CHAINS + PARTITIONS * PARTITION_CHAINS;

endpackage
