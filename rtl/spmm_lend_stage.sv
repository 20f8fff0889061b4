// Lend staging between two lanes

module spmm_lend_stage
  import spmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  from_west_req,
  input  logic                  from_west_rsp_valid,
  input  logic                  from_west_rsp_grant,
  input  logic [GROUP_BITS-1:0] from_west_rsp_group,
  output logic                  to_east_req,
  output logic                  to_east_rsp_valid,
  output logic                  to_east_rsp_grant,
  output logic [GROUP_BITS-1:0] to_east_rsp_group,

  input  logic                  from_east_req,
  input  logic                  from_east_rsp_valid,
  input  logic                  from_east_rsp_grant,
  input  logic [GROUP_BITS-1:0] from_east_rsp_group,
  output logic                  to_west_req,
  output logic                  to_west_rsp_valid,
  output logic                  to_west_rsp_grant,
  output logic [GROUP_BITS-1:0] to_west_rsp_group
);

  logic                  east_req_q;
  logic                  east_rsp_valid_q;
  logic                  east_rsp_grant_q;
  logic [GROUP_BITS-1:0] east_rsp_group_q;

  logic                  west_req_q;
  logic                  west_rsp_valid_q;
  logic                  west_rsp_grant_q;
  logic [GROUP_BITS-1:0] west_rsp_group_q;

  logic [1:0]            west_asks_q;
  logic [1:0]            east_asks_q;

  // Stage the handshakes both ways
  always_ff @(posedge clk) begin
    if (rst) begin
      east_req_q <= 1'b0;
      east_rsp_valid_q <= 1'b0;
      east_rsp_grant_q <= 1'b0;
      west_req_q <= 1'b0;
      west_rsp_valid_q <= 1'b0;
      west_rsp_grant_q <= 1'b0;
    end else begin
      east_req_q <= from_west_req;
      east_rsp_valid_q <= from_west_rsp_valid;
      east_rsp_grant_q <= from_west_rsp_grant;
      west_req_q <= from_east_req;
      west_rsp_valid_q <= from_east_rsp_valid;
      west_rsp_grant_q <= from_east_rsp_grant;
    end
  end

  // Load the group only with a response
  always_ff @(posedge clk) begin
    if (from_west_rsp_valid) begin
      east_rsp_group_q <= from_west_rsp_group;
    end
    if (from_east_rsp_valid) begin
      west_rsp_group_q <= from_east_rsp_group;
    end
  end

  assign to_east_req = east_req_q;
  assign to_east_rsp_valid = east_rsp_valid_q;
  assign to_east_rsp_grant = east_rsp_grant_q;
  assign to_east_rsp_group = east_rsp_group_q;
  assign to_west_req = west_req_q;
  assign to_west_rsp_valid = west_rsp_valid_q;
  assign to_west_rsp_grant = west_rsp_grant_q;
  assign to_west_rsp_group = west_rsp_group_q;

  // Count requests that await a response, per requesting lane
  always_ff @(posedge clk) begin
    if (rst) begin
      west_asks_q <= 2'd0;
      east_asks_q <= 2'd0;
    end else begin
      west_asks_q <= west_asks_q + 2'(east_req_q) - 2'(west_rsp_valid_q);
      east_asks_q <= east_asks_q + 2'(west_req_q) - 2'(east_rsp_valid_q);
    end
  end

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // Check that a response only reaches a lane that asked
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!west_rsp_valid_q || west_asks_q != 2'd0);
      assert (!east_rsp_valid_q || east_asks_q != 2'd0);
    end
  end

endmodule
