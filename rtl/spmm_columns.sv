// Column registers

module spmm_columns
  import spmm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Column reads of the staged group
  input  logic                 load,
  input  logic [SLOT_BITS-1:0] load_index,
  input  logic [127:0]         load_data,

  input  logic                 issue,
  output logic [8*PE_ROWS-1:0] a_values
);

  logic [127:0] shadow_q [PE_ROWS];
  logic [127:0] active_q [PE_ROWS];
  logic [3:0]   a_row_q;

  // Fill the shadow registers while the group is staged
  always_ff @(posedge clk) begin
    for (int row = 0; row < PE_ROWS; row++) begin
      if (load && load_index == SLOT_BITS'(row)) begin
        shadow_q[row] <= load_data;
      end
    end
  end

  // Move them to the active registers at the issue
  always_ff @(posedge clk) begin
    for (int row = 0; row < PE_ROWS; row++) begin
      if (issue) begin
        active_q[row] <= shadow_q[row];
      end
    end
  end

  // Step through the rows of A from the issue on
  always_ff @(posedge clk) begin
    if (rst || issue) begin
      a_row_q <= 4'd0;
    end else begin
      a_row_q <= a_row_q + 4'd1;
    end
  end

  // Delay PE row p by p cycles
  for (genvar row = 0; row < PE_ROWS; row++) begin : g_skew
    logic [7:0] skew_q [row + 1];

    always_ff @(posedge clk) begin
      skew_q[0] <= active_q[row][8 * a_row_q +: 8];
      for (int stage = 1; stage <= row; stage++) begin
        skew_q[stage] <= skew_q[stage - 1];
      end
    end

    assign a_values[8 * row +: 8] = skew_q[row];
  end

endmodule
