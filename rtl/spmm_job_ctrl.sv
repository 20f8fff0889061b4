// Job and beat control

module spmm_job_ctrl
  import spmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  part_rst,
  input  logic                  stream_en,
  input  logic                  gate_override,

  input  logic                  header_accept,
  input  logic                  load_done,
  output logic                  header_ok,

  output logic                  job_start,
  output logic [1:0]            job_tile,
  output logic                  job_active,
  output logic                  beat_start,

  input  logic [LANES-1:0][7:0] groups_made,
  input  logic [LANES-1:0]      scan_done,
  input  logic [LANES-1:0]      issue_valid,
  input  logic [LANES-1:0][1:0] issue_band,
  input  logic [LANES-1:0][2:0] issue_rows,

  output logic                  drain_start,
  output logic [1:0]            drain_tile,
  input  logic                  drain_done,
  input  logic                  tile_done,
  input  logic                  buffer_busy,
  output logic                  gate_en,

  output logic                  job_busy,
  output logic [TILES-1:0]      tiles_busy,
  output logic [31:0]           jobs_started,
  output logic [31:0]           jobs_done,
  output logic [31:0]           groups_issued,
  output logic [31:0]           rows_issued,
  output logic [31:0]           compute_cycles,
  output logic [31:0]           groups_lent
);

  // Widths that hold ISSUE_TO_WRITE and STATUS_BLANK
  localparam int COUNTDOWN_BITS = 6;
  localparam int BLANK_BITS = 4;

  logic [3:0]                      beat_count_q;
  logic                            beat_start_q;

  logic                            header_accept_q;
  logic                            job_loading_q;
  logic                            job_start_q;
  logic                            job_active_q;
  logic                            job_finished_q;
  logic [1:0]                      job_tile_q;
  logic [1:0]                      next_tile;
  logic [BLANK_BITS-1:0]           blank_q;

  logic [LANES-1:0][7:0]           made_q;
  logic [LANES-1:0]                scan_done_q;
  logic [LANES-1:0]                issue_valid_q;
  logic [LANES-1:0][1:0]           issue_band_q;
  logic [LANES-1:0][2:0]           issue_rows_q;

  logic [LANES-1:0][2:0]           band_issues;
  logic [LANES-1:0][7:0]           issued_q;
  logic [LANES-1:0]                band_match;
  logic                            issue_any;
  logic [2:0]                      issue_total;
  logic [4:0]                      row_total;
  logic [2:0]                      lent_total;
  logic                            barrier;

  logic                            first_issue_q;
  logic [7:0]                      beats_elapsed_q;
  logic [7:0]                      window_q;

  logic [TILES-1:0]                tile_busy_q;
  logic [TILES-1:0]                finished_q;
  logic [TILES-1:0][COUNTDOWN_BITS-1:0] countdown_q;
  logic [TILES-1:0]                countdown_running;
  logic [1:0]                      drain_next_q;
  logic                            draining_q;
  logic                            drain_go;
  logic                            drain_start_q;
  logic [1:0]                      drain_tile_q;
  logic                            gate_en_q;

  logic [31:0]                     jobs_started_q;
  logic [31:0]                     jobs_done_q;
  logic [31:0]                     groups_issued_q;
  logic [31:0]                     rows_issued_q;
  logic [31:0]                     compute_cycles_q;
  logic [31:0]                     groups_lent_q;

  // Count the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q <= 4'd0;
      beat_start_q <= 1'b0;
    end else begin
      beat_count_q <= beat_count_q + 4'd1;
      beat_start_q <= beat_count_q == 4'(BEAT_CYCLES - 1);
    end
  end

  // Register the lane reports
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= '0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    made_q <= groups_made;
    scan_done_q <= scan_done;
    issue_band_q <= issue_band;
    issue_rows_q <= issue_rows;
  end

  // Sum the issue reports
  always_comb begin
    issue_total = 3'd0;
    row_total = 5'd0;
    lent_total = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_valid_q[lane]) begin
        issue_total = issue_total + 3'd1;
        row_total = row_total + 5'(issue_rows_q[lane]);
        if (issue_band_q[lane] != 2'(lane)) begin
          lent_total = lent_total + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int band = 0; band < LANES; band++) begin
      band_issues[band] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_valid_q[lane] && issue_band_q[lane] == 2'(band)) begin
          band_issues[band] = band_issues[band] + 3'd1;
        end
      end
    end
  end

  assign issue_any = |issue_valid_q;

  // Compare made and issued counts
  always_comb begin
    for (int band = 0; band < LANES; band++) begin
      band_match[band] = made_q[band] == issued_q[band];
    end
  end

  assign barrier = job_active_q & (blank_q == '0) & (&scan_done_q) & (&band_match);

  // Sequence the jobs
  assign next_tile = job_tile_q + 2'd1;
  assign header_ok = stream_en & ~job_loading_q & ~job_active_q & ~tile_busy_q[next_tile];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_loading_q <= 1'b0;
      job_start_q <= 1'b0;
      job_active_q <= 1'b0;
      job_finished_q <= 1'b0;
      job_tile_q <= 2'(TILES - 1);
      blank_q <= '0;
    end else begin
      job_start_q <= load_done;
      if (header_accept) begin
        job_loading_q <= 1'b1;
        job_tile_q <= next_tile;
      end else if (load_done) begin
        job_loading_q <= 1'b0;
      end
      if (load_done) begin
        job_active_q <= 1'b1;
      end else if (barrier) begin
        job_active_q <= 1'b0;
      end
      if (load_done) begin
        job_finished_q <= 1'b0;
      end else if (barrier) begin
        job_finished_q <= 1'b1;
      end
      if (load_done) begin
        blank_q <= BLANK_BITS'(STATUS_BLANK);
      end else if (blank_q != '0) begin
        blank_q <= blank_q - 1'b1;
      end
    end
  end

  // Count issued groups by band tag
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= '0;
    end else if (load_done) begin
      issued_q <= '0;
    end else if (issue_any) begin
      for (int band = 0; band < LANES; band++) begin
        issued_q[band] <= issued_q[band] + 8'(band_issues[band]);
      end
    end
  end

  // Measure the compute window in beats
  // The lanes report the issues of one beat together, a fixed few cycles
  // after beat_start, so the beat_start pulses between two reports count
  // the beats between the issues.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_issue_q <= 1'b0;
      window_q <= 8'd0;
    end else if (load_done) begin
      first_issue_q <= 1'b0;
      window_q <= 8'd0;
    end else if (issue_any) begin
      first_issue_q <= 1'b1;
      window_q <= first_issue_q ? beats_elapsed_q + 8'd1 : 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any && !first_issue_q) begin
      beats_elapsed_q <= 8'd0;
    end else if (beat_start_q && first_issue_q) begin
      beats_elapsed_q <= beats_elapsed_q + 8'd1;
    end
  end

  // Track the result tiles
  // Each tile keeps its own countdown from its job's last issue, because the
  // next job can start issuing before that job's last partials are written.
  // The barrier loads it too, so that a job with no group still opens the
  // merger's gate well ahead of its drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_busy_q <= '0;
      finished_q <= '0;
      countdown_q <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (header_accept && next_tile == 2'(tile)) begin
          tile_busy_q[tile] <= 1'b1;
        end else if (drain_done && drain_tile_q == 2'(tile)) begin
          tile_busy_q[tile] <= 1'b0;
        end
        if (barrier && job_tile_q == 2'(tile)) begin
          finished_q[tile] <= 1'b1;
        end else if (drain_done && drain_tile_q == 2'(tile)) begin
          finished_q[tile] <= 1'b0;
        end
        if ((issue_any || barrier) && job_tile_q == 2'(tile)) begin
          countdown_q[tile] <= COUNTDOWN_BITS'(ISSUE_TO_WRITE);
        end else if (countdown_running[tile]) begin
          countdown_q[tile] <= countdown_q[tile] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      countdown_running[tile] = countdown_q[tile] != '0;
    end
  end

  // Drain finished tiles in order, one at a time
  assign drain_go = ~draining_q & finished_q[drain_next_q] & ~countdown_running[drain_next_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_next_q <= 2'd0;
      draining_q <= 1'b0;
      drain_start_q <= 1'b0;
    end else begin
      drain_start_q <= drain_go;
      if (drain_go) begin
        draining_q <= 1'b1;
      end else if (drain_done) begin
        draining_q <= 1'b0;
        drain_next_q <= drain_next_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      drain_tile_q <= drain_next_q;
    end
  end

  // Enable the merger gate
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= part_rst | gate_override | (|countdown_running) | (|finished_q) | buffer_busy;
    end
  end

  // Count events
  // The header count takes the accept a cycle late, because the accept
  // follows s_axis_tvalid through its 400 ps input delay.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_accept_q <= 1'b0;
    end else begin
      header_accept_q <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_started_q <= '0;
      jobs_done_q <= '0;
      groups_issued_q <= '0;
      rows_issued_q <= '0;
      compute_cycles_q <= '0;
      groups_lent_q <= '0;
    end else begin
      if (header_accept_q) begin
        jobs_started_q <= jobs_started_q + 32'd1;
      end
      if (tile_done) begin
        jobs_done_q <= jobs_done_q + 32'd1;
      end
      if (issue_any) begin
        groups_issued_q <= groups_issued_q + 32'(issue_total);
        rows_issued_q <= rows_issued_q + 32'(row_total);
        groups_lent_q <= groups_lent_q + 32'(lent_total);
      end
      if (barrier) begin
        compute_cycles_q <= compute_cycles_q + 32'({window_q, 4'd0});
      end
    end
  end

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // Check that each group issues exactly once
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int band = 0; band < LANES; band++) begin
        if (job_active_q && blank_q == '0) begin
          assert (issued_q[band] <= made_q[band]);
        end
        if (job_finished_q) begin
          assert (issued_q[band] == made_q[band]);
        end
      end
    end
  end

  // Check that a header never lands on an undrained tile
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && header_accept) begin
      assert (!tile_busy_q[next_tile]);
    end
  end

  assign job_start = job_start_q;
  assign job_tile = job_tile_q;
  assign job_active = job_active_q;
  assign beat_start = beat_start_q;
  assign drain_start = drain_start_q;
  assign drain_tile = drain_tile_q;
  assign gate_en = gate_en_q;

  assign job_busy = job_loading_q | job_active_q;
  assign tiles_busy = tile_busy_q;
  assign jobs_started = jobs_started_q;
  assign jobs_done = jobs_done_q;
  assign groups_issued = groups_issued_q;
  assign rows_issued = rows_issued_q;
  assign compute_cycles = compute_cycles_q;
  assign groups_lent = groups_lent_q;

endmodule
