// PE array

module spmm_array
  import spmm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               issue,
  input  logic [WEIGHT_BITS-1:0]             issue_weights,
  input  logic [8*PE_ROWS-1:0]               a_values,
  output logic                               first_row,
  output logic [BAND_COLS*LANE_SUM_BITS-1:0] sums
);

  localparam int DELAY = PE_ROWS + 3;

  logic [DELAY:1] issue_q;
  logic signed [LANE_SUM_BITS-1:0] chain [PE_ROWS + 1][BAND_COLS];

  // Time the weight swaps and the first partial from the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= '0;
    end else begin
      issue_q <= {issue_q[DELAY-1:1], issue};
    end
  end

  assign first_row = issue_q[DELAY];

  // Pass the partial sums down each column, widening them a row at a time
  for (genvar column = 0; column < BAND_COLS; column++) begin : g_top
    assign chain[0][column] = '0;
  end

  for (genvar row = 0; row < PE_ROWS; row++) begin : g_row
    localparam int IN_BITS = row == 0 ? 16 : 16 + $clog2(row);
    localparam int OUT_BITS = 16 + $clog2(row + 1);

    for (genvar column = 0; column < BAND_COLS; column++) begin : g_column
      logic signed [OUT_BITS-1:0] sum_out;

      spmm_pe #(
        .IN_BITS  (IN_BITS),
        .OUT_BITS (OUT_BITS)
      ) u_pe (
        .clk         (clk),
        .load_next   (issue),
        .load_active (issue_q[row + 1]),
        .weight      (issue_weights[8 * (BAND_COLS * row + column) +: 8]),
        .a_value     (a_values[8 * row +: 8]),
        .sum_in      (chain[row][column][IN_BITS-1:0]),
        .sum_out     (sum_out)
      );

      assign chain[row + 1][column] = LANE_SUM_BITS'(sum_out);
    end
  end

  for (genvar column = 0; column < BAND_COLS; column++) begin : g_sum
    assign sums[LANE_SUM_BITS * column +: LANE_SUM_BITS] = chain[PE_ROWS][column];
  end

endmodule
