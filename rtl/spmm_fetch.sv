// Fetch unit

module spmm_fetch
  import spmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   job_start,

  // Pointer memories
  output logic                   ptr_read,
  output logic [WINDOW_BITS-1:0] ptr_address,
  input  logic                   ptr_write_busy,
  input  logic [45:0]            ptr_first_data,
  input  logic [45:0]            ptr_second_data,

  // Entry memory
  output logic                   entry_read,
  output logic [7:0]             entry_address,
  input  logic                   entry_write_busy,
  input  logic [63:0]            entry_data,

  // Group queue
  input  logic                   queue_pop,
  input  logic                   queue_take,
  output logic                   push,
  output logic [BODY_BITS-1:0]   push_body,

  output logic                   scanning,
  output logic [7:0]             groups_made,
  output logic                   scan_done
);

  // A window read takes four cycles to refill its buffer slot, so five
  // windows in flight let empty windows pass at one a cycle.
  localparam int PREFETCH = 5;
  localparam int ENDS_BITS = WINDOW_ROWS * PTR_BITS;

  logic                   read_active_q;
  logic [WINDOW_BITS-1:0] read_window_q;
  logic [2:0]             reserved_q;
  logic                   read_issue;
  logic                   read_sent_q;
  logic                   read_back_q;
  logic                   words_valid_q;
  logic [ENDS_BITS-1:0]   words_q;
  logic [PTR_BITS-1:0]    last_end_q;
  logic [WINDOW_ROWS-1:0] words_mask;

  logic [ENDS_BITS-1:0]   buffer_ends_q [PREFETCH];
  logic [WINDOW_ROWS-1:0] buffer_mask_q [PREFETCH];
  logic [2:0]             buffer_write_q;
  logic [2:0]             buffer_read_q;
  logic [2:0]             buffer_used_q;
  logic [2:0]             buffer_used_written;
  logic [2:0]             reserved_issued;

  logic                   head_valid_q;
  logic [WINDOW_ROWS-1:0] head_mask_q;
  logic [ENDS_BITS-1:0]   head_ends_q;
  logic [WINDOW_ROWS-1:0] consumed_q;
  logic [WINDOW_BITS-1:0] window_q;
  logic [SLOT_BITS-1:0]   fill_q;
  logic [9:0]             prev_end_q;
  logic                   finished_q;
  logic [2:0]             credit_q;
  logic [1:0]             credit_gain;
  logic [2:0]             credit_next;

  logic [WINDOW_ROWS-1:0] remaining;
  logic [WINDOW_ROWS-1:0] first;
  logic [2:0]             first_index;
  logic [WINDOW_ROWS-1:0] left;
  logic                   token_room;
  logic                   select_enable;
  logic                   select;
  logic                   advance;
  logic                   head_load;
  logic                   open;

  logic [9:0]             row_start;
  logic [2:0]             row_end;

  logic                   build_idle;
  logic [7:0]             made_q;
  logic [7:0]             groups_made_q;
  logic                   scan_done_q;

  // Prefetch windows while the buffer has room for them
  assign read_issue = read_active_q && !ptr_write_busy && reserved_q < 3'(PREFETCH);
  assign ptr_read = read_issue;
  assign ptr_address = read_window_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active_q <= 1'b0;
      read_window_q <= '0;
    end else if (job_start) begin
      read_active_q <= 1'b1;
      read_window_q <= '0;
    end else if (read_issue) begin
      read_active_q <= read_window_q != WINDOW_BITS'(WINDOWS - 1);
      read_window_q <= read_window_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      read_sent_q <= 1'b0;
      read_back_q <= 1'b0;
      words_valid_q <= 1'b0;
    end else begin
      read_sent_q <= read_issue;
      read_back_q <= read_sent_q;
      words_valid_q <= read_back_q;
    end
  end

  // Register the pointer words
  always_ff @(posedge clk) begin
    if (read_back_q) begin
      words_q <= {ptr_second_data[43:0], ptr_first_data[43:0]};
    end
  end

  // Mark the rows whose end pointer moves
  always_comb begin
    words_mask[0] = words_q[0 +: PTR_BITS] != last_end_q;
    for (int row = 1; row < WINDOW_ROWS; row++) begin
      words_mask[row] = words_q[PTR_BITS * row +: PTR_BITS] != words_q[PTR_BITS * (row - 1) +: PTR_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      last_end_q <= '0;
    end else if (words_valid_q) begin
      last_end_q <= words_q[ENDS_BITS - PTR_BITS +: PTR_BITS];
    end
  end

  // Queue the windows for the selection loop
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PREFETCH; slot++) begin
      if (words_valid_q && buffer_write_q == 3'(slot)) begin
        buffer_ends_q[slot] <= words_q;
        buffer_mask_q[slot] <= words_mask;
      end
    end
  end

  // Count with the loop's head load applied last
  assign buffer_used_written = buffer_used_q + 3'(words_valid_q);
  assign reserved_issued = reserved_q + 3'(read_issue);

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      buffer_write_q <= 3'd0;
      buffer_read_q <= 3'd0;
      buffer_used_q <= 3'd0;
      reserved_q <= 3'd0;
    end else begin
      if (words_valid_q) begin
        buffer_write_q <= buffer_write_q == 3'(PREFETCH - 1) ? 3'd0 : buffer_write_q + 3'd1;
      end
      if (head_load) begin
        buffer_read_q <= buffer_read_q == 3'(PREFETCH - 1) ? 3'd0 : buffer_read_q + 3'd1;
      end
      buffer_used_q <= head_load ? buffer_used_written - 3'd1 : buffer_used_written;
      reserved_q <= head_load ? reserved_issued - 3'd1 : reserved_issued;
    end
  end

  // Select the first nonempty row not yet consumed
  assign remaining = head_valid_q ? head_mask_q & ~consumed_q : '0;

  always_comb begin
    first = '0;
    first_index = 3'd0;
    for (int row = WINDOW_ROWS - 1; row >= 0; row--) begin
      if (remaining[row]) begin
        first = WINDOW_ROWS'(1) << row;
        first_index = 3'(row);
      end
    end
  end

  // Open a group only while the queue has room for it
  assign select_enable = token_room && (fill_q != '0 || credit_q != 3'd0);
  assign select = select_enable && remaining != '0;
  assign left = select_enable ? remaining & ~first : remaining;
  assign open = select && fill_q == '0;

  // Move to the next window once no nonempty row is left
  assign advance = head_valid_q && left == '0;
  assign head_load = (advance || !head_valid_q) && buffer_used_q != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      consumed_q <= '0;
      window_q <= '0;
      fill_q <= '0;
      prev_end_q <= '0;
      finished_q <= 1'b1;
    end else if (job_start) begin
      head_valid_q <= 1'b0;
      consumed_q <= '0;
      window_q <= '0;
      fill_q <= '0;
      prev_end_q <= '0;
      finished_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (advance) begin
        head_valid_q <= 1'b0;
      end
      if (advance) begin
        consumed_q <= '0;
      end else if (select) begin
        consumed_q <= consumed_q | first;
      end
      if (advance) begin
        window_q <= window_q + 1'b1;
        prev_end_q <= head_ends_q[ENDS_BITS - PTR_BITS +: 10];
      end
      if (advance && window_q == WINDOW_BITS'(WINDOWS - 1)) begin
        finished_q <= 1'b1;
      end
      if (select) begin
        fill_q <= fill_q == SLOT_BITS'(PE_ROWS - 1) ? '0 : fill_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_mask_q <= buffer_mask_q[buffer_read_q];
      head_ends_q <= buffer_ends_q[buffer_read_q];
    end
  end

  // Count the queue slots not yet claimed by a group
  // The three events of the cycle all arrive late, so the candidate counts
  // are formed from the register alone and selected last.
  assign credit_gain = 2'(queue_pop) + 2'(queue_take);

  always_comb begin
    case ({open, credit_gain})
      3'b000: credit_next = credit_q;
      3'b001: credit_next = credit_q + 3'd1;
      3'b010: credit_next = credit_q + 3'd2;
      3'b100: credit_next = credit_q - 3'd1;
      3'b101: credit_next = credit_q;
      default: credit_next = credit_q + 3'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 3'(QUEUE_GROUPS);
    end else begin
      credit_q <= credit_next;
    end
  end

  // Pick the selected row's pointers
  always_comb begin
    row_start = first[0] ? prev_end_q : '0;
    row_end = '0;
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      if (first[row]) begin
        row_end = head_ends_q[PTR_BITS * row +: 3];
      end
      if (row > 0 && first[row]) begin
        row_start = head_ends_q[PTR_BITS * (row - 1) +: 10];
      end
    end
  end

  spmm_group_build u_group_build (
    .clk              (clk),
    .rst              (rst),
    .job_start        (job_start),
    .finished         (finished_q),
    .token_push       (select),
    .token_k          ({window_q, first_index}),
    .token_start      (row_start),
    .token_count      (row_end - row_start[2:0]),
    .token_slot       (fill_q),
    .token_last       (fill_q == SLOT_BITS'(PE_ROWS - 1)),
    .token_room       (token_room),
    .entry_read       (entry_read),
    .entry_address    (entry_address),
    .entry_write_busy (entry_write_busy),
    .entry_data       (entry_data),
    .push             (push),
    .push_body        (push_body),
    .idle             (build_idle)
  );

  // Report the job's groups and the end of its scan
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      made_q <= 8'd0;
    end else if (push) begin
      made_q <= made_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_made_q <= 8'd0;
      scan_done_q <= 1'b1;
    end else begin
      groups_made_q <= made_q;
      scan_done_q <= finished_q && build_idle;
    end
  end

  assign scanning = !(finished_q && build_idle);
  assign groups_made = groups_made_q;
  assign scan_done = scan_done_q;

endmodule
