// AXI4-Lite register file

module spmm_regfile
  import spmm_pkg::*;
(
  input  logic             axil_clk,
  input  logic             reg_rst,
  input  logic             handshake_rst,
  input  logic             port_open,
  input  logic             hold_n,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  input  logic             job_busy,
  input  logic [TILES-1:0] tiles_busy,
  input  logic             buffer_busy,
  input  logic [31:0]      jobs_started,
  input  logic [31:0]      jobs_done,
  input  logic [31:0]      groups_issued,
  input  logic [31:0]      rows_issued,
  input  logic [31:0]      compute_cycles,
  input  logic [31:0]      groups_lent,

  output logic             stream_en,
  output logic             lend_en,
  output logic             gate_override
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_JOBS_STARTED = 10'h004;
  localparam logic [9:0] ADDR_JOBS_DONE = 10'h005;
  localparam logic [9:0] ADDR_GROUPS_ISSUED = 10'h006;
  localparam logic [9:0] ADDR_ROWS_ISSUED = 10'h007;
  localparam logic [9:0] ADDR_COMPUTE_CYCLES = 10'h008;
  localparam logic [9:0] ADDR_GROUPS_LENT = 10'h009;
  localparam logic [9:0] ADDR_SCRATCH = 10'h00A;

  localparam logic [31:0] DESIGN_ID = 32'h5350_4D01;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(TILES), 4'(LANES), 4'(PE_ROWS)};
  localparam logic [2:0] CONTROL_RESET = 3'b011;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [31:0] rdata_q;

  logic [2:0]  control_q;
  logic [31:0] scratch_q;

  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] status;
  logic [31:0] read_value;

  // Gate every valid and ready at the ports with the reset hold
  assign s_axil_awready = awready_q & hold_n;
  assign s_axil_wready = wready_q & hold_n;
  assign s_axil_bvalid = bvalid_q & hold_n;
  assign s_axil_arready = arready_q & hold_n;
  assign s_axil_rvalid = rvalid_q & hold_n;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = rdata_q;

  // Detect handshakes from registered terms
  // hold_n asserts asynchronously, so it gates the pins only. A transfer
  // presented as a reset asserts can still complete here at the next
  // axil_clk edge while the master sees no ready, and its response is then
  // dropped by the synchronous reset.
  assign aw_fire = s_axil_awvalid & awready_q & port_open;
  assign w_fire = s_axil_wvalid & wready_q & port_open;
  assign b_fire = bvalid_q & s_axil_bready & port_open;
  assign ar_fire = s_axil_arvalid & arready_q & port_open;
  assign r_fire = rvalid_q & s_axil_rready & port_open;

  // Complete a write once address and data are both in
  assign write_now = (aw_fire | aw_held_q) & (w_fire | w_held_q);
  assign write_addr = aw_held_q ? awaddr_q : s_axil_awaddr[11:2];
  assign write_data = w_held_q ? wdata_q : s_axil_wdata;
  assign write_strobe = w_held_q ? wstrb_q : s_axil_wstrb;

  assign aw_held_next = (aw_held_q | aw_fire) & ~write_now;
  assign w_held_next = (w_held_q | w_fire) & ~write_now;
  assign bvalid_next = write_now | (bvalid_q & ~b_fire);
  assign rvalid_next = ar_fire | (rvalid_q & ~r_fire);

  // Update the handshake state
  always_ff @(posedge axil_clk) begin
    if (handshake_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      bvalid_q <= bvalid_next;
      arready_q <= ~rvalid_next;
      rvalid_q <= rvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
    end
  end

  // Hold a lone address or data word
  always_ff @(posedge axil_clk) begin
    if (aw_fire) begin
      awaddr_q <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end
  end

  // Write CONTROL and SCRATCH
  always_ff @(posedge axil_clk) begin
    if (reg_rst) begin
      control_q <= CONTROL_RESET;
      scratch_q <= '0;
    end else if (write_now) begin
      if (write_addr == ADDR_CONTROL && write_strobe[0]) begin
        control_q <= write_data[2:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (write_addr == ADDR_SCRATCH && write_strobe[i]) begin
          scratch_q[8*i+:8] <= write_data[8*i+:8];
        end
      end
    end
  end

  assign stream_en = control_q[0];
  assign lend_en = control_q[1];
  assign gate_override = control_q[2];

  // Read at the edge that accepts the address
  // The counters and STATUS come straight from core_clk registers. The
  // clocks are synchronous, so the path is timed and no snapshot is kept.
  assign status = {23'd0, buffer_busy, tiles_busy, 3'd0, job_busy};

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID:             read_value = DESIGN_ID;
      ADDR_CONFIG:         read_value = CONFIG_VALUE;
      ADDR_CONTROL:        read_value = {29'd0, control_q};
      ADDR_STATUS:         read_value = status;
      ADDR_JOBS_STARTED:   read_value = jobs_started;
      ADDR_JOBS_DONE:      read_value = jobs_done;
      ADDR_GROUPS_ISSUED:  read_value = groups_issued;
      ADDR_ROWS_ISSUED:    read_value = rows_issued;
      ADDR_COMPUTE_CYCLES: read_value = compute_cycles;
      ADDR_GROUPS_LENT:    read_value = groups_lent;
      ADDR_SCRATCH:        read_value = scratch_q;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (ar_fire) begin
      rdata_q <= read_value;
    end
  end

endmodule
