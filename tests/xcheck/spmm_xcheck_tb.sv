// Glenelg-SPMM four-state check after reset
`timescale 1ns / 1ps

module spmm_xcheck_tb;

  import spmm_pkg::*;

  localparam real HighNs = 0.471;
  localparam real LowNs = 0.472;
  localparam real DriveNs = 0.235;
  localparam real SampleNs = 0.933;

  // Cycles of reset, of settling after the release, and of checking
  localparam int ResetCycles = 16;
  localparam int SettleCycles = 64;
  localparam int CheckCycles = 512;

  localparam int Outputs = 28;

  string fault;
  int errors;
  longint cycle;
  string output_name [Outputs];
  int unknown_count [Outputs];
  longint first_unknown [Outputs];

  logic core_clk;

  // Tile ports
  logic core_rst_n;
  logic axil_rst_n;
  logic [255:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire axil_phase;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Partition ports
  logic part_rst;
  logic beat_start;
  logic [3:0] beat_count;
  wire [7:0] groups_made;
  wire scan_done;
  wire issue_valid;
  wire [1:0] issue_band;
  wire [2:0] issue_rows;
  wire lw_req_o;
  wire lw_rsp_valid_o;
  wire lw_rsp_grant_o;
  wire [GROUP_BITS-1:0] lw_rsp_group_o;
  wire le_req_o;
  wire le_rsp_valid_o;
  wire le_rsp_grant_o;
  wire [GROUP_BITS-1:0] le_rsp_group_o;
  wire part_valid;
  wire [1:0] part_band;
  wire [3:0] part_row;
  wire [1:0] part_tile;
  wire [127:0] part_data;
  wire [3:0] lane_scan_out;
  logic merger_gate_en;
  wire dr_valid;
  wire dr_last;
  wire [255:0] dr_data;
  wire [3:0] merger_scan_out;

  spmm_tile u_tile (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .axil_phase(axil_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A lane and the merger on their own, with their ports driven as the top drives them when idle
  spmm_lane u_lane (
    .clk            (core_clk),
    .rst            (part_rst),
    .band_id        (2'd1),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (lane_scan_out),
    .lend_en        (1'b1),
    .gate_override  (1'b0),
    .ld_valid       (1'b0),
    .ld_sel         (2'd0),
    .ld_addr        (8'd0),
    .ld_data        (128'd0),
    .job_start      (1'b0),
    .job_tile       (2'd0),
    .job_active     (1'b0),
    .beat_start     (beat_start),
    .groups_made    (groups_made),
    .scan_done      (scan_done),
    .issue_valid    (issue_valid),
    .issue_band     (issue_band),
    .issue_rows     (issue_rows),
    .lw_req_o       (lw_req_o),
    .lw_rsp_valid_o (lw_rsp_valid_o),
    .lw_rsp_grant_o (lw_rsp_grant_o),
    .lw_rsp_group_o (lw_rsp_group_o),
    .lw_req_i       (1'b0),
    .lw_rsp_valid_i (1'b0),
    .lw_rsp_grant_i (1'b0),
    .lw_rsp_group_i ({GROUP_BITS{1'b0}}),
    .le_req_o       (le_req_o),
    .le_rsp_valid_o (le_rsp_valid_o),
    .le_rsp_grant_o (le_rsp_grant_o),
    .le_rsp_group_o (le_rsp_group_o),
    .le_req_i       (1'b0),
    .le_rsp_valid_i (1'b0),
    .le_rsp_grant_i (1'b0),
    .le_rsp_group_i ({GROUP_BITS{1'b0}}),
    .part_valid     (part_valid),
    .part_band      (part_band),
    .part_row       (part_row),
    .part_tile      (part_tile),
    .part_data      (part_data)
  );

  spmm_merger u_merger (
    .clk         (core_clk),
    .rst         (part_rst),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (merger_scan_out),
    .gate_en     (merger_gate_en),
    .p0_valid    (1'b0),
    .p0_band     (2'd0),
    .p0_row      (4'd0),
    .p0_tile     (2'd0),
    .p0_data     (128'd0),
    .p1_valid    (1'b0),
    .p1_band     (2'd0),
    .p1_row      (4'd0),
    .p1_tile     (2'd0),
    .p1_data     (128'd0),
    .p2_valid    (1'b0),
    .p2_band     (2'd0),
    .p2_row      (4'd0),
    .p2_tile     (2'd0),
    .p2_data     (128'd0),
    .p3_valid    (1'b0),
    .p3_band     (2'd0),
    .p3_row      (4'd0),
    .p3_tile     (2'd0),
    .p3_data     (128'd0),
    .drain_start (1'b0),
    .drain_tile  (2'd0),
    .dr_valid    (dr_valid),
    .dr_last     (dr_last),
    .dr_data     (dr_data),
    .dr_credit   (1'b0)
  );

  // Clock from time zero
  initial begin
    core_clk = 1'b0;
    forever begin
      #(LowNs) core_clk = 1'b1;
      #(HighNs) core_clk = 1'b0;
    end
  end

  // Beat start, one cycle in 16 as the top sends it
  always @(posedge core_clk) begin
    if (part_rst === 1'b1) begin
      beat_count <= 4'd0;
      beat_start <= 1'b0;
    end else begin
      beat_count <= beat_count + 4'd1;
      beat_start <= beat_count == 4'd15;
    end
  end

  task automatic check(input int index, input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    output_name[index] = name;
    if (^(value & mask) === 1'bx) begin
      errors++;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
        $display("cycle %0d: %s is %b", cycle, name, value & mask);
      end
      unknown_count[index]++;
    end
  endtask

  // Check every control output of the tile, the lane and the merger
  task automatic check_outputs();
    check(0, "tile s_axis_tready", 32'(s_axis_tready), 1);
    check(1, "tile m_axis_tlast", 32'(m_axis_tlast), 1);
    check(2, "tile m_axis_tvalid", 32'(m_axis_tvalid), 1);
    check(3, "tile s_axil_awready", 32'(s_axil_awready), 1);
    check(4, "tile s_axil_wready", 32'(s_axil_wready), 1);
    check(5, "tile s_axil_bresp", 32'(s_axil_bresp), 2);
    check(6, "tile s_axil_bvalid", 32'(s_axil_bvalid), 1);
    check(7, "tile s_axil_arready", 32'(s_axil_arready), 1);
    check(8, "tile s_axil_rresp", 32'(s_axil_rresp), 2);
    check(9, "tile s_axil_rvalid", 32'(s_axil_rvalid), 1);
    check(10, "tile axil_phase", 32'(axil_phase), 1);
    check(11, "lane groups_made", 32'(groups_made), 8);
    check(12, "lane scan_done", 32'(scan_done), 1);
    check(13, "lane issue_valid", 32'(issue_valid), 1);
    check(14, "lane issue_band", 32'(issue_band), 2);
    check(15, "lane issue_rows", 32'(issue_rows), 3);
    check(16, "lane lw_req_o", 32'(lw_req_o), 1);
    check(17, "lane lw_rsp_valid_o", 32'(lw_rsp_valid_o), 1);
    check(18, "lane lw_rsp_grant_o", 32'(lw_rsp_grant_o), 1);
    check(19, "lane le_req_o", 32'(le_req_o), 1);
    check(20, "lane le_rsp_valid_o", 32'(le_rsp_valid_o), 1);
    check(21, "lane le_rsp_grant_o", 32'(le_rsp_grant_o), 1);
    check(22, "lane part_valid", 32'(part_valid), 1);
    check(23, "lane part_band", 32'(part_band), 2);
    check(24, "lane part_row", 32'(part_row), 4);
    check(25, "lane part_tile", 32'(part_tile), 2);
    check(26, "merger dr_valid", 32'(dr_valid), 1);
    check(27, "merger dr_last", 32'(dr_last), 1);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    for (int index = 0; index < Outputs; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0;
    end
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (fault != "none" && fault != "x_input" && fault != "no_partition_reset" && fault != "core_reset_held") begin
      $display("unknown fault %s", fault);
      $finish;
    end

    // Power up with both resets low and every input idle
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    part_rst = (fault == "no_partition_reset") ? 1'b0 : 1'b1;
    merger_gate_en = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = (fault == "x_input") ? 1'bx : 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("four-state check, fault %s: reset %0d cycles, settle %0d, check %0d", fault, ResetCycles,
             SettleCycles, CheckCycles);

    // Release the resets a quarter period after an edge
    repeat (ResetCycles) @(posedge core_clk);
    #(DriveNs);
    core_rst_n = (fault == "core_reset_held") ? 1'b0 : 1'b1;
    axil_rst_n = 1'b1;
    part_rst = 1'b0;
    merger_gate_en = 1'b0;
    $display("resets released at %0t", $realtime);

    // Settle, then sample every cycle just before the edge
    repeat (SettleCycles) @(posedge core_clk);
    for (int i = 0; i < CheckCycles; i++) begin
      #(SampleNs);
      cycle = SettleCycles + i;
      check_outputs();
      @(posedge core_clk);
    end

    // Summarize by output
    for (int index = 0; index < Outputs; index++) begin
      if (unknown_count[index] != 0)
        $display("unknown: %s, first at cycle %0d, in %0d of %0d samples", output_name[index],
                 first_unknown[index], unknown_count[index], CheckCycles);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: %0d control outputs known in all %0d cycles after a settle of %0d", Outputs,
               CheckCycles, SettleCycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples of control outputs", errors);
    end
    $finish;
  end

endmodule
