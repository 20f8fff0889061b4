// Lane partition

module spmm_lane
  import spmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            band_id,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  lend_en,
  input  logic                  gate_override,

  // Load bus
  input  logic                  ld_valid,
  input  logic [1:0]            ld_sel,
  input  logic [7:0]            ld_addr,
  input  logic [127:0]          ld_data,

  // Job and beat
  input  logic                  job_start,
  input  logic [1:0]            job_tile,
  input  logic                  job_active,
  input  logic                  beat_start,

  output logic [7:0]            groups_made,
  output logic                  scan_done,
  output logic                  issue_valid,
  output logic [1:0]            issue_band,
  output logic [2:0]            issue_rows,

  // Lend port, west
  output logic                  lw_req_o,
  output logic                  lw_rsp_valid_o,
  output logic                  lw_rsp_grant_o,
  output logic [GROUP_BITS-1:0] lw_rsp_group_o,
  input  logic                  lw_req_i,
  input  logic                  lw_rsp_valid_i,
  input  logic                  lw_rsp_grant_i,
  input  logic [GROUP_BITS-1:0] lw_rsp_group_i,

  // Lend port, east
  output logic                  le_req_o,
  output logic                  le_rsp_valid_o,
  output logic                  le_rsp_grant_o,
  output logic [GROUP_BITS-1:0] le_rsp_group_o,
  input  logic                  le_req_i,
  input  logic                  le_rsp_valid_i,
  input  logic                  le_rsp_grant_i,
  input  logic [GROUP_BITS-1:0] le_rsp_group_i,

  // Partials
  output logic                  part_valid,
  output logic [1:0]            part_band,
  output logic [3:0]            part_row,
  output logic [1:0]            part_tile,
  output logic [127:0]          part_data
);

  // Issue to the last partial leaving the output register
  localparam int BUSY_CYCLES = PE_ROWS + 18;

  logic                         rst_q;
  logic [1:0]                   band_id_q;
  logic                         lend_en_q;
  logic                         gate_override_q;
  logic                         ld_valid_q;
  logic [1:0]                   ld_sel_q;
  logic [7:0]                   ld_addr_q;
  logic [127:0]                 ld_data_q;
  logic                         job_start_q;
  logic [1:0]                   job_tile_q;
  logic                         job_active_q;
  logic                         beat_q;
  logic [1:0]                   tile_q;

  logic                         ptr_write;
  logic                         entry_write;
  logic                         aop_write;

  logic                         ptr_read;
  logic [WINDOW_BITS-1:0]       ptr_address;
  logic [45:0]                  ptr_first_data;
  logic [45:0]                  ptr_second_data;
  logic                         entry_read;
  logic [7:0]                   entry_address;
  logic [63:0]                  entry_data;
  logic                         column_read;
  logic [7:0]                   column_address;
  logic [127:0]                 column_data;

  logic                         push;
  logic [BODY_BITS-1:0]         push_body;
  logic                         scanning;
  logic [BODY_BITS-1:0]         queue_head;
  logic [BODY_BITS-1:0]         queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_any;
  logic                         take_queue;
  logic                         take_borrowed;
  logic                         tail_take;
  logic                         borrowed_load;
  logic                         borrowed_valid;
  logic [GROUP_BITS-1:0]        borrowed_group;

  logic                         column_load;
  logic [SLOT_BITS-1:0]         column_index;
  logic                         staging_valid;
  logic                         reads_pending;
  logic                         issue;
  logic [1:0]                   issue_group_band;
  logic [WEIGHT_BITS-1:0]       issue_weights;

  logic [4:0]                   busy_q;
  logic                         busy_any_q;
  logic                         gate_enable_q;
  logic                         gated_clk;
  logic [8*PE_ROWS-1:0]         a_values;
  logic                         first_row;
  logic [BAND_COLS*LANE_SUM_BITS-1:0] sums;

  // Register the inputs at the boundary
  always_ff @(posedge clk) begin
    rst_q <= rst;
    band_id_q <= band_id;
    job_tile_q <= job_tile;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lend_en_q <= 1'b0;
      gate_override_q <= 1'b0;
      ld_valid_q <= 1'b0;
      job_start_q <= 1'b0;
      job_active_q <= 1'b0;
      beat_q <= 1'b0;
    end else begin
      lend_en_q <= lend_en;
      gate_override_q <= gate_override;
      ld_valid_q <= ld_valid;
      job_start_q <= job_start;
      job_active_q <= job_active;
      beat_q <= beat_start;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      ld_sel_q <= ld_sel;
      ld_addr_q <= ld_addr;
      ld_data_q <= ld_data;
    end
  end

  // Latch the job's result tile
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tile_q <= 2'd0;
    end else if (job_start_q) begin
      tile_q <= job_tile_q;
    end
  end

  // Decode the load bus
  assign ptr_write = ld_valid_q && ld_sel_q == LD_PTR;
  assign entry_write = ld_valid_q && ld_sel_q == LD_ENTRY;
  assign aop_write = ld_valid_q && ld_sel_q == LD_AOP;

  // Memories
  spmm_sram_ptr u_sram_ptr_first (
    .clk        (clk),
    .rst        (rst_q),
    .read       (ptr_read),
    .write      (ptr_write),
    .address    (ptr_write ? ld_addr_q[4:0] : ptr_address),
    .write_data (ld_data_q[45:0]),
    .read_data  (ptr_first_data)
  );

  spmm_sram_ptr u_sram_ptr_second (
    .clk        (clk),
    .rst        (rst_q),
    .read       (ptr_read),
    .write      (ptr_write),
    .address    (ptr_write ? ld_addr_q[4:0] : ptr_address),
    .write_data (ld_data_q[91:46]),
    .read_data  (ptr_second_data)
  );

  spmm_sram_entry u_sram_entry (
    .clk        (clk),
    .rst        (rst_q),
    .read       (entry_read),
    .write      (entry_write),
    .address    (entry_write ? ld_addr_q : entry_address),
    .write_data (ld_data_q[63:0]),
    .read_data  (entry_data)
  );

  spmm_sram_aop u_sram_aop (
    .clk        (clk),
    .rst        (rst_q),
    .read       (column_read),
    .write      (aop_write),
    .address    (aop_write ? ld_addr_q : column_address),
    .write_data (ld_data_q),
    .read_data  (column_data)
  );

  // Fetch, queue, lending and staging on the free-running clock
  spmm_fetch u_fetch (
    .clk              (clk),
    .rst              (rst_q),
    .job_start        (job_start_q),
    .ptr_read         (ptr_read),
    .ptr_address      (ptr_address),
    .ptr_write_busy   (ptr_write),
    .ptr_first_data   (ptr_first_data),
    .ptr_second_data  (ptr_second_data),
    .entry_read       (entry_read),
    .entry_address    (entry_address),
    .entry_write_busy (entry_write),
    .entry_data       (entry_data),
    .queue_pop        (take_queue),
    .queue_take       (tail_take),
    .push             (push),
    .push_body        (push_body),
    .scanning         (scanning),
    .groups_made      (groups_made),
    .scan_done        (scan_done)
  );

  spmm_group_queue u_group_queue (
    .clk       (clk),
    .rst       (rst_q),
    .push      (push),
    .push_body (push_body),
    .pop       (take_queue),
    .head      (queue_head),
    .take      (tail_take),
    .tail      (queue_tail),
    .count     (queue_count),
    .any       (queue_any)
  );

  spmm_lend_port u_lend_port (
    .clk            (clk),
    .rst            (rst_q),
    .band_id        (band_id_q),
    .lend_en        (lend_en_q),
    .job_active     (job_active_q),
    .queue_count    (queue_count),
    .queue_tail     (queue_tail),
    .staging_valid  (staging_valid),
    .staging_take   (take_queue),
    .borrowed_take  (take_borrowed),
    .tail_take      (tail_take),
    .borrowed_load  (borrowed_load),
    .borrowed_valid (borrowed_valid),
    .borrowed_group (borrowed_group),
    .lw_req_o       (lw_req_o),
    .lw_rsp_valid_o (lw_rsp_valid_o),
    .lw_rsp_grant_o (lw_rsp_grant_o),
    .lw_rsp_group_o (lw_rsp_group_o),
    .lw_req_i       (lw_req_i),
    .lw_rsp_valid_i (lw_rsp_valid_i),
    .lw_rsp_grant_i (lw_rsp_grant_i),
    .lw_rsp_group_i (lw_rsp_group_i),
    .le_req_o       (le_req_o),
    .le_rsp_valid_o (le_rsp_valid_o),
    .le_rsp_grant_o (le_rsp_grant_o),
    .le_rsp_group_o (le_rsp_group_o),
    .le_req_i       (le_req_i),
    .le_rsp_valid_i (le_rsp_valid_i),
    .le_rsp_grant_i (le_rsp_grant_i),
    .le_rsp_group_i (le_rsp_group_i)
  );

  spmm_stage u_stage (
    .clk               (clk),
    .rst               (rst_q),
    .band_id           (band_id_q),
    .beat              (beat_q),
    .queue_any         (queue_any),
    .queue_head        (queue_head),
    .take_queue        (take_queue),
    .borrowed_valid    (borrowed_valid),
    .borrowed_group    (borrowed_group),
    .take_borrowed     (take_borrowed),
    .column_read       (column_read),
    .column_address    (column_address),
    .column_write_busy (aop_write),
    .column_load       (column_load),
    .column_index      (column_index),
    .staging_valid     (staging_valid),
    .reads_pending     (reads_pending),
    .issue             (issue),
    .issue_band        (issue_group_band),
    .issue_weights     (issue_weights),
    .issue_valid_o     (issue_valid),
    .issue_band_o      (issue_band),
    .issue_rows_o      (issue_rows)
  );

  // Keep the array clocked until the group's last partial has left
  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy_q <= 5'd0;
      busy_any_q <= 1'b0;
    end else if (issue) begin
      busy_q <= 5'(BUSY_CYCLES);
      busy_any_q <= 1'b1;
    end else if (busy_q != 5'd0) begin
      busy_q <= busy_q - 5'd1;
      busy_any_q <= busy_q != 5'd1;
    end
  end

  // Enable the root gate from single register outputs only
  always_ff @(posedge clk) begin
    gate_enable_q <= rst_q
                  || gate_override_q
                  || queue_any
                  || staging_valid
                  || borrowed_valid
                  || busy_any_q;
  end

  // Pass scan_en to the gate unregistered, as shift mode holds it static
  spmm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Columns, array and partial output on the gated clock
  spmm_columns u_columns (
    .clk        (gated_clk),
    .rst        (rst_q),
    .load       (column_load),
    .load_index (column_index),
    .load_data  (column_data),
    .issue      (issue),
    .a_values   (a_values)
  );

  spmm_array u_array (
    .clk           (gated_clk),
    .rst           (rst_q),
    .issue         (issue),
    .issue_weights (issue_weights),
    .a_values      (a_values),
    .first_row     (first_row),
    .sums          (sums)
  );

  spmm_partial_out u_partial_out (
    .clk        (gated_clk),
    .rst        (rst_q),
    .issue      (issue),
    .issue_band (issue_group_band),
    .issue_tile (tile_q),
    .first_row  (first_row),
    .sums       (sums),
    .part_valid (part_valid),
    .part_band  (part_band),
    .part_row   (part_row),
    .part_tile  (part_tile),
    .part_data  (part_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst_q),
    .armed (checks_armed)
  );

  // Check the lane's hazards
  always @(posedge clk) begin
    if (checks_armed && !rst_q && !rst) begin
      queue_overflow: assert (!(push && queue_count == 3'(QUEUE_GROUPS) && !take_queue && !tail_take));
      queue_underflow: assert (queue_count >= 3'(take_queue) + 3'(tail_take));
      borrowed_overwritten: assert (!(borrowed_load && borrowed_valid && !take_borrowed));
      grant_without_group: assert (!tail_take || queue_count > 3'(take_queue));
      column_read_meets_load: assert (!(aop_write && reads_pending));
      fetch_read_meets_load: assert (!((ptr_write || entry_write) && scanning));
      partial_on_stopped_clock: assert (!(part_valid && !gate_enable_q));
      job_start_with_groups: assert (!(job_start_q && (queue_any || staging_valid || borrowed_valid)));
    end
  end

endmodule
