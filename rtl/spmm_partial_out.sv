// Partial output

module spmm_partial_out
  import spmm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // Tags of the issued group
  input  logic                               issue,
  input  logic [1:0]                         issue_band,
  input  logic [1:0]                         issue_tile,

  // Column sums from the array
  input  logic                               first_row,
  input  logic [BAND_COLS*LANE_SUM_BITS-1:0] sums,

  output logic                               part_valid,
  output logic [1:0]                         part_band,
  output logic [3:0]                         part_row,
  output logic [1:0]                         part_tile,
  output logic [127:0]                       part_data
);

  logic [1:0] band_q;
  logic [1:0] tile_q;
  logic       active_q;
  logic [3:0] next_row_q;
  logic       load;

  // Keep the tags until the group's first row leaves
  always_ff @(posedge clk) begin
    if (issue) begin
      band_q <= issue_band;
      tile_q <= issue_tile;
    end
  end

  // Send the rows of A on consecutive cycles
  assign load = first_row || active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      next_row_q <= 4'd0;
    end else if (first_row) begin
      active_q <= 1'b1;
      next_row_q <= 4'd1;
    end else if (active_q) begin
      active_q <= next_row_q != 4'(A_ROWS - 1);
      next_row_q <= next_row_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_band <= 2'd0;
      part_row <= 4'd0;
      part_tile <= 2'd0;
    end else begin
      part_valid <= load;
      if (first_row) begin
        part_band <= band_q;
        part_tile <= tile_q;
        part_row <= 4'd0;
      end else if (active_q) begin
        part_row <= next_row_q;
      end
    end
  end

  // Sign-extend each column sum to INT32
  always_ff @(posedge clk) begin
    for (int column = 0; column < BAND_COLS; column++) begin
      if (load) begin
        part_data[32 * column +: 32] <= 32'(signed'(sums[LANE_SUM_BITS * column +: LANE_SUM_BITS]));
      end
    end
  end

endmodule
