// Glenelg-SPMM tile

module spmm_tile
  import spmm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         axil_phase,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                                  core_rst;
  logic [LANES-2:0]                      lend_rst;
  logic                                  core_hold_n;
  logic                                  part_rst;
  logic                                  partitions_ready;
  logic                                  receive_rst;
  logic                                  axil_clk;
  logic                                  axil_reg_rst;
  logic                                  axil_handshake_rst;
  logic                                  axil_port_open;
  logic                                  axil_hold_n;

  logic                                  stream_en;
  logic                                  lend_en;
  logic                                  gate_override;

  logic                                  header_ok;
  logic                                  header_accept;
  logic                                  load_done;
  logic [LANES-1:0]                      ld_valid;
  logic [1:0]                            ld_sel;
  logic [7:0]                            ld_addr;
  logic [127:0]                          ld_data;

  logic                                  job_start;
  logic [1:0]                            job_tile;
  logic                                  job_active;
  logic                                  beat_start;
  logic                                  job_busy;
  logic [TILES-1:0]                      tiles_busy;

  logic [LANES-1:0][7:0]                 groups_made;
  logic [LANES-1:0]                      scan_done;
  logic [LANES-1:0]                      issue_valid;
  logic [LANES-1:0][1:0]                 issue_band;
  logic [LANES-1:0][2:0]                 issue_rows;

  logic [LANES-1:1]                      lw_req_o;
  logic [LANES-1:1]                      lw_rsp_valid_o;
  logic [LANES-1:1]                      lw_rsp_grant_o;
  logic [LANES-1:1][GROUP_BITS-1:0]      lw_rsp_group_o;
  logic [LANES-1:0]                      lw_req_i;
  logic [LANES-1:0]                      lw_rsp_valid_i;
  logic [LANES-1:0]                      lw_rsp_grant_i;
  logic [LANES-1:0][GROUP_BITS-1:0]      lw_rsp_group_i;
  logic [LANES-2:0]                      le_req_o;
  logic [LANES-2:0]                      le_rsp_valid_o;
  logic [LANES-2:0]                      le_rsp_grant_o;
  logic [LANES-2:0][GROUP_BITS-1:0]      le_rsp_group_o;
  logic [LANES-1:0]                      le_req_i;
  logic [LANES-1:0]                      le_rsp_valid_i;
  logic [LANES-1:0]                      le_rsp_grant_i;
  logic [LANES-1:0][GROUP_BITS-1:0]      le_rsp_group_i;

  logic [LANES-1:0]                      part_valid;
  logic [LANES-1:0][1:0]                 part_band;
  logic [LANES-1:0][3:0]                 part_row;
  logic [LANES-1:0][1:0]                 part_tile;
  logic [LANES-1:0][127:0]               part_data;

  logic                                  gate_en;
  logic                                  drain_start;
  logic [1:0]                            drain_tile;
  logic                                  dr_valid;
  logic                                  dr_last;
  logic [255:0]                          dr_data;
  logic                                  dr_credit;
  logic                                  drain_done;
  logic                                  tile_done;
  logic                                  buffer_busy;

  logic [31:0]                           jobs_started;
  logic [31:0]                           jobs_done;
  logic [31:0]                           groups_issued;
  logic [31:0]                           rows_issued;
  logic [31:0]                           compute_cycles;
  logic [31:0]                           groups_lent;

  logic [LANES-1:0][3:0]                 lane_scan_in;
  logic [LANES-1:0][3:0]                 lane_scan_out;
  logic [3:0]                            merger_scan_in;
  logic [3:0]                            merger_scan_out;
  logic [7:0]                            chain_end;

  // Clocks and resets
  spmm_clocking u_clocking (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .axil_rst_n         (axil_rst_n),
    .scan_en            (scan_en),
    .core_rst           (core_rst),
    .lend_rst           (lend_rst),
    .core_hold_n        (core_hold_n),
    .part_rst           (part_rst),
    .partitions_ready   (partitions_ready),
    .axil_clk           (axil_clk),
    .axil_phase         (axil_phase),
    .axil_reg_rst       (axil_reg_rst),
    .axil_handshake_rst (axil_handshake_rst),
    .axil_port_open     (axil_port_open),
    .axil_hold_n        (axil_hold_n)
  );

  // Register file
  spmm_regfile u_regfile (
    .axil_clk       (axil_clk),
    .reg_rst        (axil_reg_rst),
    .handshake_rst  (axil_handshake_rst),
    .port_open      (axil_port_open),
    .hold_n         (axil_hold_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .job_busy       (job_busy),
    .tiles_busy     (tiles_busy),
    .buffer_busy    (buffer_busy),
    .jobs_started   (jobs_started),
    .jobs_done      (jobs_done),
    .groups_issued  (groups_issued),
    .rows_issued    (rows_issued),
    .compute_cycles (compute_cycles),
    .groups_lent    (groups_lent),
    .stream_en      (stream_en),
    .lend_en        (lend_en),
    .gate_override  (gate_override)
  );

  // Hold the receivers of partition outputs in reset
  // A short core reset ends before the stretched partition reset has
  // cleared the partitions' output registers, so the logic that takes their
  // reports and drained beats stays in reset until the partitions are ready.
  // The lend stages take the same reset from their copies in u_clocking.
  assign receive_rst = core_rst | ~partitions_ready;

  // Input stream and load bus
  spmm_stream_in u_stream_in (
    .clk              (core_clk),
    .rst              (core_rst),
    .hold_n           (core_hold_n),
    .partitions_ready (partitions_ready),
    .header_ok        (header_ok),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .header_accept    (header_accept),
    .load_done        (load_done),
    .ld_valid         (ld_valid),
    .ld_sel           (ld_sel),
    .ld_addr          (ld_addr),
    .ld_data          (ld_data)
  );

  // Job, beat and drain control
  spmm_job_ctrl u_job_ctrl (
    .clk            (core_clk),
    .rst            (receive_rst),
    .part_rst       (part_rst),
    .stream_en      (stream_en),
    .gate_override  (gate_override),
    .header_accept  (header_accept),
    .load_done      (load_done),
    .header_ok      (header_ok),
    .job_start      (job_start),
    .job_tile       (job_tile),
    .job_active     (job_active),
    .beat_start     (beat_start),
    .groups_made    (groups_made),
    .scan_done      (scan_done),
    .issue_valid    (issue_valid),
    .issue_band     (issue_band),
    .issue_rows     (issue_rows),
    .drain_start    (drain_start),
    .drain_tile     (drain_tile),
    .drain_done     (drain_done),
    .tile_done      (tile_done),
    .buffer_busy    (buffer_busy),
    .gate_en        (gate_en),
    .job_busy       (job_busy),
    .tiles_busy     (tiles_busy),
    .jobs_started   (jobs_started),
    .jobs_done      (jobs_done),
    .groups_issued  (groups_issued),
    .rows_issued    (rows_issued),
    .compute_cycles (compute_cycles),
    .groups_lent    (groups_lent)
  );

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (core_clk),
    .rst   (core_rst),
    .armed (checks_armed)
  );

  // Check that no load word meets an active job
  always_ff @(posedge core_clk) begin
    if (checks_armed && !core_rst) begin
      assert (ld_valid == '0 || !job_active);
    end
  end

  // Chain the partitions' scan
  // Chains 0 to 3 each run through two chains of lane 0 or 1 and then one
  // chain of the merger. Chains 4 and 5 run through three chains of lane 2
  // or 3, and chains 6 and 7 through the last chain of lane 2 or 3, ahead of
  // the top's own two chains, which are stitched in after placement.
  for (genvar lane = 0; lane < 2; lane++) begin : g_merger_scan
    assign lane_scan_in[lane][0] = scan_in[2*lane];
    assign lane_scan_in[lane][1] = lane_scan_out[lane][0];
    assign lane_scan_in[lane][2] = scan_in[2*lane+1];
    assign lane_scan_in[lane][3] = lane_scan_out[lane][2];
    assign chain_end[2*lane] = lane_scan_out[lane][1];
    assign chain_end[2*lane+1] = lane_scan_out[lane][3];
  end

  for (genvar lane = 2; lane < LANES; lane++) begin : g_lane_scan
    assign lane_scan_in[lane][0] = scan_in[lane+2];
    assign lane_scan_in[lane][1] = lane_scan_out[lane][0];
    assign lane_scan_in[lane][2] = lane_scan_out[lane][1];
    assign lane_scan_in[lane][3] = scan_in[lane+4];
    assign chain_end[lane+2] = lane_scan_out[lane][2];
    assign chain_end[lane+4] = lane_scan_out[lane][3];
  end

  assign merger_scan_in = chain_end[3:0];
  assign scan_out = {chain_end[7:4], merger_scan_out};

  // Tie off the outer lend ports
  assign lw_req_i[0] = 1'b0;
  assign lw_rsp_valid_i[0] = 1'b0;
  assign lw_rsp_grant_i[0] = 1'b0;
  assign lw_rsp_group_i[0] = '0;
  assign le_req_i[LANES-1] = 1'b0;
  assign le_rsp_valid_i[LANES-1] = 1'b0;
  assign le_rsp_grant_i[LANES-1] = 1'b0;
  assign le_rsp_group_i[LANES-1] = '0;

  // Lend staging, lanes 0 and 1
  spmm_lend_stage u_lend_stage0 (
    .clk                 (core_clk),
    .rst                 (lend_rst[0]),
    .from_west_req       (le_req_o[0]),
    .from_west_rsp_valid (le_rsp_valid_o[0]),
    .from_west_rsp_grant (le_rsp_grant_o[0]),
    .from_west_rsp_group (le_rsp_group_o[0]),
    .to_east_req         (lw_req_i[1]),
    .to_east_rsp_valid   (lw_rsp_valid_i[1]),
    .to_east_rsp_grant   (lw_rsp_grant_i[1]),
    .to_east_rsp_group   (lw_rsp_group_i[1]),
    .from_east_req       (lw_req_o[1]),
    .from_east_rsp_valid (lw_rsp_valid_o[1]),
    .from_east_rsp_grant (lw_rsp_grant_o[1]),
    .from_east_rsp_group (lw_rsp_group_o[1]),
    .to_west_req         (le_req_i[0]),
    .to_west_rsp_valid   (le_rsp_valid_i[0]),
    .to_west_rsp_grant   (le_rsp_grant_i[0]),
    .to_west_rsp_group   (le_rsp_group_i[0])
  );

  // Lend staging, lanes 1 and 2
  spmm_lend_stage u_lend_stage1 (
    .clk                 (core_clk),
    .rst                 (lend_rst[1]),
    .from_west_req       (le_req_o[1]),
    .from_west_rsp_valid (le_rsp_valid_o[1]),
    .from_west_rsp_grant (le_rsp_grant_o[1]),
    .from_west_rsp_group (le_rsp_group_o[1]),
    .to_east_req         (lw_req_i[2]),
    .to_east_rsp_valid   (lw_rsp_valid_i[2]),
    .to_east_rsp_grant   (lw_rsp_grant_i[2]),
    .to_east_rsp_group   (lw_rsp_group_i[2]),
    .from_east_req       (lw_req_o[2]),
    .from_east_rsp_valid (lw_rsp_valid_o[2]),
    .from_east_rsp_grant (lw_rsp_grant_o[2]),
    .from_east_rsp_group (lw_rsp_group_o[2]),
    .to_west_req         (le_req_i[1]),
    .to_west_rsp_valid   (le_rsp_valid_i[1]),
    .to_west_rsp_grant   (le_rsp_grant_i[1]),
    .to_west_rsp_group   (le_rsp_group_i[1])
  );

  // Lend staging, lanes 2 and 3
  spmm_lend_stage u_lend_stage2 (
    .clk                 (core_clk),
    .rst                 (lend_rst[2]),
    .from_west_req       (le_req_o[2]),
    .from_west_rsp_valid (le_rsp_valid_o[2]),
    .from_west_rsp_grant (le_rsp_grant_o[2]),
    .from_west_rsp_group (le_rsp_group_o[2]),
    .to_east_req         (lw_req_i[3]),
    .to_east_rsp_valid   (lw_rsp_valid_i[3]),
    .to_east_rsp_grant   (lw_rsp_grant_i[3]),
    .to_east_rsp_group   (lw_rsp_group_i[3]),
    .from_east_req       (lw_req_o[3]),
    .from_east_rsp_valid (lw_rsp_valid_o[3]),
    .from_east_rsp_grant (lw_rsp_grant_o[3]),
    .from_east_rsp_group (lw_rsp_group_o[3]),
    .to_west_req         (le_req_i[2]),
    .to_west_rsp_valid   (le_rsp_valid_i[2]),
    .to_west_rsp_grant   (le_rsp_grant_i[2]),
    .to_west_rsp_group   (le_rsp_group_i[2])
  );

  // Lane 0
  spmm_lane u_lane0 (
    .clk            (core_clk),
    .rst            (part_rst),
    .band_id        (2'd0),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[0]),
    .scan_out       (lane_scan_out[0]),
    .lend_en        (lend_en),
    .gate_override  (gate_override),
    .ld_valid       (ld_valid[0]),
    .ld_sel         (ld_sel),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .job_start      (job_start),
    .job_tile       (job_tile),
    .job_active     (job_active),
    .beat_start     (beat_start),
    .groups_made    (groups_made[0]),
    .scan_done      (scan_done[0]),
    .issue_valid    (issue_valid[0]),
    .issue_band     (issue_band[0]),
    .issue_rows     (issue_rows[0]),
    .lw_req_o       (),
    .lw_rsp_valid_o (),
    .lw_rsp_grant_o (),
    .lw_rsp_group_o (),
    .lw_req_i       (lw_req_i[0]),
    .lw_rsp_valid_i (lw_rsp_valid_i[0]),
    .lw_rsp_grant_i (lw_rsp_grant_i[0]),
    .lw_rsp_group_i (lw_rsp_group_i[0]),
    .le_req_o       (le_req_o[0]),
    .le_rsp_valid_o (le_rsp_valid_o[0]),
    .le_rsp_grant_o (le_rsp_grant_o[0]),
    .le_rsp_group_o (le_rsp_group_o[0]),
    .le_req_i       (le_req_i[0]),
    .le_rsp_valid_i (le_rsp_valid_i[0]),
    .le_rsp_grant_i (le_rsp_grant_i[0]),
    .le_rsp_group_i (le_rsp_group_i[0]),
    .part_valid     (part_valid[0]),
    .part_band      (part_band[0]),
    .part_row       (part_row[0]),
    .part_tile      (part_tile[0]),
    .part_data      (part_data[0])
  );

  // Lane 1
  spmm_lane u_lane1 (
    .clk            (core_clk),
    .rst            (part_rst),
    .band_id        (2'd1),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[1]),
    .scan_out       (lane_scan_out[1]),
    .lend_en        (lend_en),
    .gate_override  (gate_override),
    .ld_valid       (ld_valid[1]),
    .ld_sel         (ld_sel),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .job_start      (job_start),
    .job_tile       (job_tile),
    .job_active     (job_active),
    .beat_start     (beat_start),
    .groups_made    (groups_made[1]),
    .scan_done      (scan_done[1]),
    .issue_valid    (issue_valid[1]),
    .issue_band     (issue_band[1]),
    .issue_rows     (issue_rows[1]),
    .lw_req_o       (lw_req_o[1]),
    .lw_rsp_valid_o (lw_rsp_valid_o[1]),
    .lw_rsp_grant_o (lw_rsp_grant_o[1]),
    .lw_rsp_group_o (lw_rsp_group_o[1]),
    .lw_req_i       (lw_req_i[1]),
    .lw_rsp_valid_i (lw_rsp_valid_i[1]),
    .lw_rsp_grant_i (lw_rsp_grant_i[1]),
    .lw_rsp_group_i (lw_rsp_group_i[1]),
    .le_req_o       (le_req_o[1]),
    .le_rsp_valid_o (le_rsp_valid_o[1]),
    .le_rsp_grant_o (le_rsp_grant_o[1]),
    .le_rsp_group_o (le_rsp_group_o[1]),
    .le_req_i       (le_req_i[1]),
    .le_rsp_valid_i (le_rsp_valid_i[1]),
    .le_rsp_grant_i (le_rsp_grant_i[1]),
    .le_rsp_group_i (le_rsp_group_i[1]),
    .part_valid     (part_valid[1]),
    .part_band      (part_band[1]),
    .part_row       (part_row[1]),
    .part_tile      (part_tile[1]),
    .part_data      (part_data[1])
  );

  // Lane 2
  spmm_lane u_lane2 (
    .clk            (core_clk),
    .rst            (part_rst),
    .band_id        (2'd2),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[2]),
    .scan_out       (lane_scan_out[2]),
    .lend_en        (lend_en),
    .gate_override  (gate_override),
    .ld_valid       (ld_valid[2]),
    .ld_sel         (ld_sel),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .job_start      (job_start),
    .job_tile       (job_tile),
    .job_active     (job_active),
    .beat_start     (beat_start),
    .groups_made    (groups_made[2]),
    .scan_done      (scan_done[2]),
    .issue_valid    (issue_valid[2]),
    .issue_band     (issue_band[2]),
    .issue_rows     (issue_rows[2]),
    .lw_req_o       (lw_req_o[2]),
    .lw_rsp_valid_o (lw_rsp_valid_o[2]),
    .lw_rsp_grant_o (lw_rsp_grant_o[2]),
    .lw_rsp_group_o (lw_rsp_group_o[2]),
    .lw_req_i       (lw_req_i[2]),
    .lw_rsp_valid_i (lw_rsp_valid_i[2]),
    .lw_rsp_grant_i (lw_rsp_grant_i[2]),
    .lw_rsp_group_i (lw_rsp_group_i[2]),
    .le_req_o       (le_req_o[2]),
    .le_rsp_valid_o (le_rsp_valid_o[2]),
    .le_rsp_grant_o (le_rsp_grant_o[2]),
    .le_rsp_group_o (le_rsp_group_o[2]),
    .le_req_i       (le_req_i[2]),
    .le_rsp_valid_i (le_rsp_valid_i[2]),
    .le_rsp_grant_i (le_rsp_grant_i[2]),
    .le_rsp_group_i (le_rsp_group_i[2]),
    .part_valid     (part_valid[2]),
    .part_band      (part_band[2]),
    .part_row       (part_row[2]),
    .part_tile      (part_tile[2]),
    .part_data      (part_data[2])
  );

  // Lane 3
  spmm_lane u_lane3 (
    .clk            (core_clk),
    .rst            (part_rst),
    .band_id        (2'd3),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_in[3]),
    .scan_out       (lane_scan_out[3]),
    .lend_en        (lend_en),
    .gate_override  (gate_override),
    .ld_valid       (ld_valid[3]),
    .ld_sel         (ld_sel),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .job_start      (job_start),
    .job_tile       (job_tile),
    .job_active     (job_active),
    .beat_start     (beat_start),
    .groups_made    (groups_made[3]),
    .scan_done      (scan_done[3]),
    .issue_valid    (issue_valid[3]),
    .issue_band     (issue_band[3]),
    .issue_rows     (issue_rows[3]),
    .lw_req_o       (lw_req_o[3]),
    .lw_rsp_valid_o (lw_rsp_valid_o[3]),
    .lw_rsp_grant_o (lw_rsp_grant_o[3]),
    .lw_rsp_group_o (lw_rsp_group_o[3]),
    .lw_req_i       (lw_req_i[3]),
    .lw_rsp_valid_i (lw_rsp_valid_i[3]),
    .lw_rsp_grant_i (lw_rsp_grant_i[3]),
    .lw_rsp_group_i (lw_rsp_group_i[3]),
    .le_req_o       (),
    .le_rsp_valid_o (),
    .le_rsp_grant_o (),
    .le_rsp_group_o (),
    .le_req_i       (le_req_i[3]),
    .le_rsp_valid_i (le_rsp_valid_i[3]),
    .le_rsp_grant_i (le_rsp_grant_i[3]),
    .le_rsp_group_i (le_rsp_group_i[3]),
    .part_valid     (part_valid[3]),
    .part_band      (part_band[3]),
    .part_row       (part_row[3]),
    .part_tile      (part_tile[3]),
    .part_data      (part_data[3])
  );

  // Merger
  spmm_merger u_merger (
    .clk         (core_clk),
    .rst         (part_rst),
    .scan_en     (scan_en),
    .scan_in     (merger_scan_in),
    .scan_out    (merger_scan_out),
    .gate_en     (gate_en),
    .p0_valid    (part_valid[0]),
    .p0_band     (part_band[0]),
    .p0_row      (part_row[0]),
    .p0_tile     (part_tile[0]),
    .p0_data     (part_data[0]),
    .p1_valid    (part_valid[1]),
    .p1_band     (part_band[1]),
    .p1_row      (part_row[1]),
    .p1_tile     (part_tile[1]),
    .p1_data     (part_data[1]),
    .p2_valid    (part_valid[2]),
    .p2_band     (part_band[2]),
    .p2_row      (part_row[2]),
    .p2_tile     (part_tile[2]),
    .p2_data     (part_data[2]),
    .p3_valid    (part_valid[3]),
    .p3_band     (part_band[3]),
    .p3_row      (part_row[3]),
    .p3_tile     (part_tile[3]),
    .p3_data     (part_data[3]),
    .drain_start (drain_start),
    .drain_tile  (drain_tile),
    .dr_valid    (dr_valid),
    .dr_last     (dr_last),
    .dr_data     (dr_data),
    .dr_credit   (dr_credit)
  );

  // Output buffer and stream
  spmm_out_buffer u_out_buffer (
    .clk           (core_clk),
    .rst           (receive_rst),
    .hold_n        (core_hold_n),
    .dr_valid      (dr_valid),
    .dr_last       (dr_last),
    .dr_data       (dr_data),
    .dr_credit     (dr_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .drain_done    (drain_done),
    .tile_done     (tile_done),
    .busy          (buffer_busy)
  );

endmodule
