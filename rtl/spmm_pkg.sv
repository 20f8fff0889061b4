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

endpackage
