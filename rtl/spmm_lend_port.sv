// Lend port

module spmm_lend_port
  import spmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            band_id,
  input  logic                  lend_en,
  input  logic                  job_active,

  // Lane state
  input  logic [2:0]            queue_count,
  input  logic [BODY_BITS-1:0]  queue_tail,
  input  logic                  staging_valid,
  input  logic                  staging_take,
  input  logic                  borrowed_take,
  output logic                  tail_take,
  output logic                  borrowed_load,
  output logic                  borrowed_valid,
  output logic [GROUP_BITS-1:0] borrowed_group,

  // West neighbour
  output logic                  lw_req_o,
  output logic                  lw_rsp_valid_o,
  output logic                  lw_rsp_grant_o,
  output logic [GROUP_BITS-1:0] lw_rsp_group_o,
  input  logic                  lw_req_i,
  input  logic                  lw_rsp_valid_i,
  input  logic                  lw_rsp_grant_i,
  input  logic [GROUP_BITS-1:0] lw_rsp_group_i,

  // East neighbour
  output logic                  le_req_o,
  output logic                  le_rsp_valid_o,
  output logic                  le_rsp_grant_o,
  output logic [GROUP_BITS-1:0] le_rsp_group_o,
  input  logic                  le_req_i,
  input  logic                  le_rsp_valid_i,
  input  logic                  le_rsp_grant_i,
  input  logic [GROUP_BITS-1:0] le_rsp_group_i
);

  logic                  west_req_q;
  logic                  west_valid_q;
  logic                  west_grant_q;
  logic [GROUP_BITS-1:0] west_group_q;
  logic                  east_req_q;
  logic                  east_valid_q;
  logic                  east_grant_q;
  logic [GROUP_BITS-1:0] east_group_q;

  logic                  east_wait_q;
  logic                  want_east;
  logic                  answer_west;
  logic                  answer_east;
  logic                  grant_ok;
  logic                  request_ok;

  logic                  outstanding_q;
  logic                  outstanding_east_q;
  logic                  side_east_q;
  logic                  ask_east;
  logic                  response;
  logic                  response_grant;

  logic                  borrowed_valid_q;
  logic [GROUP_BITS-1:0] borrowed_group_q;

  // Register the neighbours' inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      west_req_q <= 1'b0;
      west_valid_q <= 1'b0;
      west_grant_q <= 1'b0;
      east_req_q <= 1'b0;
      east_valid_q <= 1'b0;
      east_grant_q <= 1'b0;
    end else begin
      west_req_q <= lw_req_i;
      west_valid_q <= lw_rsp_valid_i;
      west_grant_q <= lw_rsp_grant_i;
      east_req_q <= le_req_i;
      east_valid_q <= le_rsp_valid_i;
      east_grant_q <= le_rsp_grant_i;
    end
  end

  always_ff @(posedge clk) begin
    if (lw_rsp_valid_i && lw_rsp_grant_i) begin
      west_group_q <= lw_rsp_group_i;
    end
    if (le_rsp_valid_i && le_rsp_grant_i) begin
      east_group_q <= le_rsp_group_i;
    end
  end

  // Decide grants and requests
  spmm_lend_rule u_lend_rule (
    .queue_count    (queue_count),
    .staging_take   (staging_take),
    .staging_valid  (staging_valid),
    .borrowed_valid (borrowed_valid_q),
    .outstanding    (outstanding_q),
    .job_active     (job_active),
    .lend_en        (lend_en),
    .grant          (grant_ok),
    .request        (request_ok)
  );

  // Answer one request a cycle, the west one first
  assign want_east = east_req_q || east_wait_q;
  assign answer_west = west_req_q;
  assign answer_east = want_east && !west_req_q;
  assign tail_take = (answer_west || answer_east) && grant_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      east_wait_q <= 1'b0;
      lw_rsp_valid_o <= 1'b0;
      lw_rsp_grant_o <= 1'b0;
      le_rsp_valid_o <= 1'b0;
      le_rsp_grant_o <= 1'b0;
    end else begin
      east_wait_q <= want_east && west_req_q;
      lw_rsp_valid_o <= answer_west;
      lw_rsp_grant_o <= answer_west && grant_ok;
      le_rsp_valid_o <= answer_east;
      le_rsp_grant_o <= answer_east && grant_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_west && grant_ok) begin
      lw_rsp_group_o <= {band_id, queue_tail};
    end
    if (answer_east && grant_ok) begin
      le_rsp_group_o <= {band_id, queue_tail};
    end
  end

  // Ask one side at a time and switch sides after a refusal
  assign ask_east = band_id == 2'd0 || (band_id != 2'd3 && side_east_q);
  assign response = outstanding_q && (outstanding_east_q ? east_valid_q : west_valid_q);
  assign response_grant = outstanding_east_q ? east_grant_q : west_grant_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_req_o <= 1'b0;
      le_req_o <= 1'b0;
      outstanding_q <= 1'b0;
      outstanding_east_q <= 1'b0;
      side_east_q <= 1'b0;
    end else begin
      lw_req_o <= request_ok && !ask_east;
      le_req_o <= request_ok && ask_east;
      if (request_ok) begin
        outstanding_q <= 1'b1;
        outstanding_east_q <= ask_east;
      end else if (response) begin
        outstanding_q <= 1'b0;
      end
      if (response && !response_grant) begin
        side_east_q <= !side_east_q;
      end
    end
  end

  // Hold a granted group until the staging register takes it
  assign borrowed_load = response && response_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      borrowed_valid_q <= 1'b0;
    end else if (borrowed_load) begin
      borrowed_valid_q <= 1'b1;
    end else if (borrowed_take) begin
      borrowed_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (borrowed_load) begin
      borrowed_group_q <= outstanding_east_q ? east_group_q : west_group_q;
    end
  end

  assign borrowed_valid = borrowed_valid_q;
  assign borrowed_group = borrowed_group_q;

endmodule
