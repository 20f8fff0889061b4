// Staging register and issue

module spmm_stage
  import spmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             band_id,
  input  logic                   beat,

  // Groups to stage
  input  logic                   queue_any,
  input  logic [BODY_BITS-1:0]   queue_head,
  output logic                   take_queue,
  input  logic                   borrowed_valid,
  input  logic [GROUP_BITS-1:0]  borrowed_group,
  output logic                   take_borrowed,

  // Column reads
  output logic                   column_read,
  output logic [7:0]             column_address,
  input  logic                   column_write_busy,
  output logic                   column_load,
  output logic [SLOT_BITS-1:0]   column_index,

  // Issue to the array
  output logic                   staging_valid,
  output logic                   reads_pending,
  output logic                   issue,
  output logic [1:0]             issue_band,
  output logic [WEIGHT_BITS-1:0] issue_weights,

  // Issue report
  output logic                   issue_valid_o,
  output logic [1:0]             issue_band_o,
  output logic [2:0]             issue_rows_o
);

  localparam int VALID_LSB = WEIGHT_BITS + K_BITS;

  logic [GROUP_BITS-1:0] group_q;
  logic                  valid_q;
  logic                  free;
  logic                  load;
  logic [SLOT_BITS-1:0]  read_index_q;
  logic                  reads_sent_q;
  logic                  reads_done_q;
  logic                  sent_q;
  logic [SLOT_BITS-1:0]  sent_index_q;
  logic                  back_q;
  logic [SLOT_BITS-1:0]  back_index_q;
  logic [2:0]            valid_rows;

  // Take the borrowed group first, else the head of the queue
  assign free = !valid_q || issue;
  assign take_borrowed = free && borrowed_valid;
  assign take_queue = free && !borrowed_valid && queue_any;
  assign load = take_borrowed || take_queue;

  always_ff @(posedge clk) begin
    if (load) begin
      group_q <= take_borrowed ? borrowed_group : {band_id, queue_head};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load || (valid_q && !issue);
    end
  end

  // Read one column of A a weight row
  assign column_read = valid_q && !reads_sent_q && !column_write_busy;
  assign column_address = group_q[WEIGHT_BITS + 8 * 32'(read_index_q) +: 8];

  always_ff @(posedge clk) begin
    if (rst || load) begin
      read_index_q <= '0;
      reads_sent_q <= 1'b0;
    end else if (column_read) begin
      read_index_q <= read_index_q + 1'b1;
      reads_sent_q <= read_index_q == SLOT_BITS'(PE_ROWS - 1);
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
      back_q <= 1'b0;
    end else begin
      sent_q <= column_read;
      back_q <= sent_q;
    end
  end

  always_ff @(posedge clk) begin
    if (column_read) begin
      sent_index_q <= read_index_q;
    end
    if (sent_q) begin
      back_index_q <= sent_index_q;
    end
  end

  assign column_load = back_q;
  assign column_index = back_index_q;

  // Mark the columns complete once the last read returns
  always_ff @(posedge clk) begin
    if (rst || load) begin
      reads_done_q <= 1'b0;
    end else if (back_q && back_index_q == SLOT_BITS'(PE_ROWS - 1)) begin
      reads_done_q <= 1'b1;
    end
  end

  // Issue at the beat once the columns are in
  assign issue = beat && valid_q && reads_done_q;
  assign staging_valid = valid_q;
  assign reads_pending = valid_q && !reads_done_q;
  assign issue_band = group_q[GROUP_BITS-1 -: 2];
  assign issue_weights = group_q[WEIGHT_BITS-1:0];

  // Report the issue with the group's band and valid rows
  always_comb begin
    valid_rows = 3'd0;
    for (int row = 0; row < PE_ROWS; row++) begin
      valid_rows = valid_rows + 3'(group_q[VALID_LSB + row]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_o <= 1'b0;
      issue_band_o <= 2'd0;
      issue_rows_o <= 3'd0;
    end else begin
      issue_valid_o <= issue;
      if (issue) begin
        issue_band_o <= issue_band;
        issue_rows_o <= valid_rows;
      end
    end
  end

endmodule
