// Clocks and resets

module spmm_clocking (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic scan_en,

  output logic core_rst,
  output logic [2:0] lend_rst,
  output logic core_hold_n,
  output logic part_rst,
  output logic partitions_ready,

  output logic axil_clk,
  output logic axil_phase,
  output logic axil_reg_rst,
  output logic axil_handshake_rst,
  output logic axil_port_open,
  output logic axil_hold_n
);

  logic       core_sync_n;
  logic       core_stage1_q;
  logic       core_stage2_q;
  (* keep *) logic       divider_rst_q;
  (* keep *) logic [2:0] lend_rst_q;
  logic       lend_run_next;

  logic [1:0] stretch_q;
  logic       part_rst_q;
  logic       part_rst_seen_q;
  logic       partitions_ready_q;

  logic       divider_q;
  logic       axil_phase_q;

  logic       axil_sync_n;
  logic       axil_stage1_q;
  logic       axil_stage2_q;

  logic       hold_in_n;
  logic       hold_sync_n;
  logic       hold_stage1_q;
  logic       hold_stage2_q;

  // Synchronize the core reset
  spmm_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_stage1_q <= core_sync_n;
    core_stage2_q <= core_stage1_q;
  end

  assign core_rst = ~core_stage2_q;

  // Copy the reset for far loads
  // The divider sits at the clock pin and the lend staging in the channels,
  // up to 250 um of routing from the rest of the reset's loads, so each gets
  // a flop of its own and only a point-to-point wire crosses the die. The
  // divider's copy takes the same input as core_stage2_q. The lend stages
  // receive from the lanes, so their copies take the next value of
  // ~(core_rst | ~partitions_ready) and release with the tile's other
  // receivers of partition outputs, after the lanes' own reset.
  always_ff @(posedge core_clk) begin
    divider_rst_q <= core_stage1_q;
    lend_rst_q <= {3{lend_run_next}};
  end

  assign lend_run_next = core_stage1_q & core_stage2_q & ~part_rst_q & ~part_rst_seen_q;
  assign lend_rst = ~lend_rst_q;

  // Hold the stream handshakes at the ports
  // The chain's last flop joins the synchronizer output, so that a reset
  // pulse that no clock edge sees cannot expose a stale ready or valid in
  // the cycle before the synchronous reset acts. The hold asserts
  // asynchronously, so it gates output pins only and reaches no register.
  // The AXI4-Lite hold below is built the same way.
  assign core_hold_n = core_sync_n & core_stage2_q;

  // Stretch the partition reset
  // The partitions register rst once more, so the streams open only after
  // a copy of that register has been low for a cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stretch_q <= 2'd3;
      part_rst_q <= 1'b1;
      part_rst_seen_q <= 1'b1;
      partitions_ready_q <= 1'b0;
    end else begin
      if (stretch_q != 2'd0) begin
        stretch_q <= stretch_q - 2'd1;
      end
      part_rst_q <= stretch_q != 2'd0;
      part_rst_seen_q <= part_rst_q;
      partitions_ready_q <= ~part_rst_q & ~part_rst_seen_q;
    end
  end

  assign part_rst = part_rst_q;
  assign partitions_ready = partitions_ready_q;

  // Divide by two
  always_ff @(posedge core_clk) begin
    if (!divider_rst_q) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  spmm_clock_gate u_axil_gate (
    .clk       (core_clk),
    .enable    (divider_q),
    .scan_en   (scan_en),
    .gated_clk (axil_clk)
  );

  // Mirror the divider phase beside its pin
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      axil_phase_q <= 1'b0;
    end else begin
      axil_phase_q <= ~axil_phase_q;
    end
  end

  assign axil_phase = axil_phase_q;

  // Synchronize the register reset
  spmm_reset_sync u_axil_sync (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_out_n (axil_sync_n)
  );

  always_ff @(posedge axil_clk) begin
    axil_stage1_q <= axil_sync_n;
    axil_stage2_q <= axil_stage1_q;
  end

  assign axil_reg_rst = ~axil_stage2_q;

  // Synchronize the handshake reset from either reset
  assign hold_in_n = axil_rst_n & core_rst_n;

  spmm_reset_sync u_hold_sync (
    .clk       (axil_clk),
    .rst_in_n  (hold_in_n),
    .rst_out_n (hold_sync_n)
  );

  always_ff @(posedge axil_clk) begin
    hold_stage1_q <= hold_sync_n;
    hold_stage2_q <= hold_stage1_q;
  end

  assign axil_handshake_rst = ~hold_stage2_q;
  assign axil_hold_n = hold_sync_n & hold_stage2_q;

  // Open the register file's handshakes from registered stages only
  // The first stage drops at the first axil_clk edge after a reset asserts,
  // and it stays low while a core reset has stopped axil_clk, so a transfer
  // held from before that reset can't complete at the edges after it.
  assign axil_port_open = hold_stage1_q & hold_stage2_q;

endmodule
