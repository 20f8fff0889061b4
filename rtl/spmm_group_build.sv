// Group assembly

module spmm_group_build
  import spmm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 job_start,
  input  logic                 finished,

  // Rows from the selection loop
  input  logic                 token_push,
  input  logic [7:0]           token_k,
  input  logic [9:0]           token_start,
  input  logic [2:0]           token_count,
  input  logic [SLOT_BITS-1:0] token_slot,
  input  logic                 token_last,
  output logic                 token_room,

  // Entry memory
  output logic                 entry_read,
  output logic [7:0]           entry_address,
  input  logic                 entry_write_busy,
  input  logic [63:0]          entry_data,

  // Group queue
  output logic                 push,
  output logic [BODY_BITS-1:0] push_body,
  output logic                 idle
);

  localparam int TOKENS = 2;

  logic [7:0]           buffer_k_q [TOKENS];
  logic [9:0]           buffer_start_q [TOKENS];
  logic [2:0]           buffer_count_q [TOKENS];
  logic [SLOT_BITS-1:0] buffer_slot_q [TOKENS];
  logic                 buffer_last_q [TOKENS];
  logic                 buffer_write_q;
  logic                 buffer_read_q;
  logic [1:0]           buffer_used_q;
  logic [1:0]           buffer_used_read;

  logic                 head_valid;
  logic [7:0]           head_k;
  logic [9:0]           head_start;
  logic [2:0]           head_count;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_last;
  logic                 straddle;
  logic                 second_q;
  logic                 read_go;
  logic                 token_pop;

  logic                 sent_valid_q;
  logic                 sent_high_q;
  logic                 sent_row_end_q;
  logic [7:0]           sent_k_q;
  logic [1:0]           sent_offset_q;
  logic [2:0]           sent_count_q;
  logic [SLOT_BITS-1:0] sent_slot_q;
  logic                 sent_last_q;

  logic                 back_valid_q;
  logic                 back_high_q;
  logic                 back_row_end_q;
  logic [7:0]           back_k_q;
  logic [1:0]           back_offset_q;
  logic [2:0]           back_count_q;
  logic [SLOT_BITS-1:0] back_slot_q;
  logic                 back_last_q;

  logic                 ready_valid_q;
  logic                 ready_row_end_q;
  logic [7:0]           ready_k_q;
  logic [1:0]           ready_offset_q;
  logic [2:0]           ready_count_q;
  logic [SLOT_BITS-1:0] ready_slot_q;
  logic                 ready_last_q;

  logic [63:0]          word_low_q;
  logic [63:0]          word_high_q;
  logic [127:0]         words;
  logic [9:0]           entry_slot [4];
  logic [31:0]          row_weights;
  logic                 row_write;

  logic [31:0]          row_weights_q [PE_ROWS];
  logic [7:0]           row_k_q [PE_ROWS];
  logic [PE_ROWS-1:0]   row_valid_q;
  logic                 push_pending_q;
  logic                 pipe_empty;
  logic                 flush;

  // Buffer two rows ahead of the entry reads
  assign token_room = buffer_used_q != 2'(TOKENS);
  assign buffer_used_read = buffer_used_q - 2'(token_pop);
  assign head_valid = buffer_used_q != 2'd0;

  always_ff @(posedge clk) begin
    if (token_push) begin
      buffer_k_q[buffer_write_q] <= token_k;
      buffer_start_q[buffer_write_q] <= token_start;
      buffer_count_q[buffer_write_q] <= token_count;
      buffer_slot_q[buffer_write_q] <= token_slot;
      buffer_last_q[buffer_write_q] <= token_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_used_q <= 2'd0;
    end else begin
      buffer_write_q <= buffer_write_q ^ token_push;
      buffer_read_q <= buffer_read_q ^ token_pop;
      buffer_used_q <= token_push ? buffer_used_read + 2'd1 : buffer_used_read;
    end
  end

  assign head_k = buffer_k_q[buffer_read_q];
  assign head_start = buffer_start_q[buffer_read_q];
  assign head_count = buffer_count_q[buffer_read_q];
  assign head_slot = buffer_slot_q[buffer_read_q];
  assign head_last = buffer_last_q[buffer_read_q];

  // Read one entry word a row, or two when its slots straddle a word
  assign straddle = 3'(head_start[1:0]) + head_count > 3'd4;
  assign read_go = head_valid && !entry_write_busy;
  assign token_pop = read_go && (second_q || !straddle);
  assign entry_read = read_go;
  assign entry_address = head_start[9:2] + 8'(second_q);

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      second_q <= 1'b0;
    end else if (read_go) begin
      second_q <= straddle && !second_q;
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      sent_valid_q <= 1'b0;
      back_valid_q <= 1'b0;
      ready_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= read_go;
      back_valid_q <= sent_valid_q;
      ready_valid_q <= back_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      sent_high_q <= second_q;
      sent_row_end_q <= token_pop;
      sent_k_q <= head_k;
      sent_offset_q <= head_start[1:0];
      sent_count_q <= head_count;
      sent_slot_q <= head_slot;
      sent_last_q <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_valid_q) begin
      back_high_q <= sent_high_q;
      back_row_end_q <= sent_row_end_q;
      back_k_q <= sent_k_q;
      back_offset_q <= sent_offset_q;
      back_count_q <= sent_count_q;
      back_slot_q <= sent_slot_q;
      back_last_q <= sent_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid_q) begin
      ready_row_end_q <= back_row_end_q;
      ready_k_q <= back_k_q;
      ready_offset_q <= back_offset_q;
      ready_count_q <= back_count_q;
      ready_slot_q <= back_slot_q;
      ready_last_q <= back_last_q;
    end
  end

  // Register the entry words
  always_ff @(posedge clk) begin
    if (back_valid_q && !back_high_q) begin
      word_low_q <= entry_data;
    end
    if (back_valid_q && back_high_q) begin
      word_high_q <= entry_data;
    end
  end

  // Expand the row's entries into four weights
  assign words = {word_high_q, word_low_q};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry_slot[index] = words[16 * (32'(ready_offset_q) + index) +: 10];
    end
  end

  always_comb begin
    row_weights = '0;
    for (int index = 0; index < 4; index++) begin
      for (int column = 0; column < BAND_COLS; column++) begin
        if (3'(index) < ready_count_q && entry_slot[index][9:8] == 2'(column)) begin
          row_weights[8 * column +: 8] = row_weights[8 * column +: 8] | entry_slot[index][7:0];
        end
      end
    end
  end

  // Collect the rows of a group
  assign row_write = ready_valid_q && ready_row_end_q;

  always_ff @(posedge clk) begin
    for (int row = 0; row < PE_ROWS; row++) begin
      if (row_write && ready_slot_q == SLOT_BITS'(row)) begin
        row_weights_q[row] <= row_weights;
        row_k_q[row] <= ready_k_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      row_valid_q <= '0;
    end else begin
      for (int row = 0; row < PE_ROWS; row++) begin
        row_valid_q[row] <= (row_write && ready_slot_q == SLOT_BITS'(row))
                         || (row_valid_q[row] && !push_pending_q);
      end
    end
  end

  // Push a full group, or the last rows once the scan has finished
  assign pipe_empty = !head_valid && !sent_valid_q && !back_valid_q && !ready_valid_q;
  assign flush = finished && pipe_empty && row_valid_q != '0 && !push_pending_q;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      push_pending_q <= 1'b0;
    end else begin
      push_pending_q <= (row_write && ready_last_q) || flush;
    end
  end

  assign push = push_pending_q;

  // Zero the rows that the group does not fill
  always_comb begin
    push_body = '0;
    push_body[BODY_BITS-1 -: PE_ROWS] = row_valid_q;
    for (int row = 0; row < PE_ROWS; row++) begin
      if (row_valid_q[row]) begin
        push_body[WEIGHT_BITS + 8 * row +: 8] = row_k_q[row];
        push_body[32 * row +: 32] = row_weights_q[row];
      end
    end
  end

  assign idle = pipe_empty && !push_pending_q && row_valid_q == '0;

endmodule
