// Processing element

module spmm_pe #(
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = 16
) (
  input  logic                       clk,
  input  logic                       load_next,
  input  logic                       load_active,
  input  logic [7:0]                 weight,
  input  logic signed [7:0]          a_value,
  input  logic signed [IN_BITS-1:0]  sum_in,
  output logic signed [OUT_BITS-1:0] sum_out
);

  logic [7:0]                 next_weight_q;
  logic signed [7:0]          active_weight_q;
  logic signed [15:0]         product_q;
  logic signed [OUT_BITS-1:0] sum_q;

  // Hold the next group's weight until this row's last product
  always_ff @(posedge clk) begin
    if (load_next) begin
      next_weight_q <= weight;
    end
  end

  always_ff @(posedge clk) begin
    if (load_active) begin
      active_weight_q <= next_weight_q;
    end
  end

  // Register the product before the add
  always_ff @(posedge clk) begin
    product_q <= a_value * active_weight_q;
    sum_q <= OUT_BITS'(product_q) + OUT_BITS'(sum_in);
  end

  assign sum_out = sum_q;

endmodule
