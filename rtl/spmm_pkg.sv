// Tile parameters
package spmm_pkg;

  // PE rows a lane
  localparam int PE_ROWS = 4;

  localparam int LANES = 4;
  localparam int BAND_COLS = 4;
  localparam int A_ROWS = 16;
  localparam int K_ROWS = 256;
  localparam int TILES = 4;
  localparam int BEAT_CYCLES = 16;

  // Group packing {band, row_valid, k, weight}
  localparam int WEIGHT_BITS = PE_ROWS * BAND_COLS * 8;
  localparam int K_BITS = PE_ROWS * 8;
  localparam int GROUP_BITS = 2 + PE_ROWS + K_BITS + WEIGHT_BITS;

  localparam int QUEUE_GROUPS = 4;
  localparam int OUT_BUFFER_BEATS = 8;

  // Depths the top relies on
  localparam int ISSUE_TO_WRITE = 48;
  localparam int STATUS_BLANK = 8;

  // Load bus selects
  localparam logic [1:0] LD_PTR = 2'd0;
  localparam logic [1:0] LD_ENTRY = 2'd1;
  localparam logic [1:0] LD_AOP = 2'd2;

  // Merger
  localparam int SUM_BITS = 32;
  localparam int PARTIAL_BITS = BAND_COLS * SUM_BITS;
  localparam int RESULT_ADDRESS_BITS = 6;
  localparam int DRAIN_BEATS = 2 * A_ROWS;

  // Lane pointer windows
  localparam int PTR_BITS = 11;
  localparam int WINDOW_ROWS = 8;
  localparam int WINDOWS = K_ROWS / WINDOW_ROWS;
  localparam int WINDOW_BITS = $clog2(WINDOWS);

  // Lane group body {row_valid, k, weight}, the band added on leaving the queue
  localparam int BODY_BITS = GROUP_BITS - 2;
  localparam int SLOT_BITS = $clog2(PE_ROWS);

  // Lane partial sums before sign extension
  localparam int LANE_SUM_BITS = 16 + $clog2(PE_ROWS);

endpackage
