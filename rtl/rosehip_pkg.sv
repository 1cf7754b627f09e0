// Shared constants

package rosehip_pkg;

  // Horizontal filter lanes a tile (2 or 3)
  localparam int HORIZONTAL_LANES = 3;

  // Broadcast cycles a subblock
  localparam int SUBBLOCK_PERIOD = (HORIZONTAL_LANES == 3) ? 16 : 18;

  localparam int TILES = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int RESULT_DEPTH = 16;
  localparam int SAMPLE_BITS = 10;
  localparam int VECTOR_BITS = 18;

  // Setup cycles between a tile's candidate load and its walk
  localparam int SETUP_CYCLES = 8;

endpackage
