// Output buffer

module spmm_out_buffer
  import spmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold_n,

  input  logic         dr_valid,
  input  logic         dr_last,
  input  logic [255:0] dr_data,
  output logic         dr_credit,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         drain_done,
  output logic         tile_done,
  output logic         busy
);

  // The output register holds the eighth beat
  localparam int DEPTH = OUT_BUFFER_BEATS - 1;

  logic [DEPTH-1:0][255:0] entry_data_q;
  logic [DEPTH-1:0]        entry_last_q;
  logic [DEPTH-1:0]        write_slot_q;
  logic [DEPTH-1:0]        read_slot_q;
  logic [2:0]              count_q;
  logic [255:0]            head_data;
  logic                    head_last;

  logic                    out_valid_q;
  logic                    out_last_q;
  logic [255:0]            out_data_q;

  logic                    send;
  logic                    load_out;
  logic                    dr_credit_q;
  logic                    drain_done_q;
  logic                    tile_done_q;

  // Offer the head beat
  assign m_axis_tvalid = out_valid_q & hold_n;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tlast = out_last_q;

  // Count a send from registered terms, without the asynchronous hold
  assign send = out_valid_q & ~rst & m_axis_tready;
  assign load_out = (count_q != 3'd0) & (~out_valid_q | send);

  // Store drained half-rows
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (dr_valid && write_slot_q[entry]) begin
        entry_data_q[entry] <= dr_data;
        entry_last_q[entry] <= dr_last;
      end
    end
  end

  // Advance the slots and the fill
  // One-hot read slots let the head be an AND-OR of the entries, about
  // half the cells of a binary-coded seven-way mux on 257 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q <= DEPTH'(1);
      count_q <= 3'd0;
    end else begin
      if (dr_valid) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (load_out) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      count_q <= count_q + 3'(dr_valid) - 3'(load_out);
    end
  end

  // Select the head entry
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (entry_data_q[entry] & {256{read_slot_q[entry]}});
      head_last = head_last | (entry_last_q[entry] & read_slot_q[entry]);
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= load_out | (out_valid_q & ~send);
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last_q <= 1'b0;
    end else if (load_out) begin
      out_last_q <= head_last;
    end
  end

  // Return credits and report completions
  always_ff @(posedge clk) begin
    if (rst) begin
      dr_credit_q <= 1'b0;
      drain_done_q <= 1'b0;
      tile_done_q <= 1'b0;
    end else begin
      dr_credit_q <= send;
      drain_done_q <= dr_valid & dr_last;
      tile_done_q <= send & out_last_q;
    end
  end

  assign dr_credit = dr_credit_q;
  assign drain_done = drain_done_q;
  assign tile_done = tile_done_q;
  assign busy = (count_q != 3'd0) | out_valid_q;

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // Check that a full buffer is never written
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && dr_valid) begin
      assert (count_q != 3'(DEPTH) || load_out);
    end
  end

endmodule
