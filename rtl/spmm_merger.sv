// Merger partition

module spmm_merger
  import spmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         gate_en,

  input  logic         p0_valid,
  input  logic [1:0]   p0_band,
  input  logic [3:0]   p0_row,
  input  logic [1:0]   p0_tile,
  input  logic [127:0] p0_data,

  input  logic         p1_valid,
  input  logic [1:0]   p1_band,
  input  logic [3:0]   p1_row,
  input  logic [1:0]   p1_tile,
  input  logic [127:0] p1_data,

  input  logic         p2_valid,
  input  logic [1:0]   p2_band,
  input  logic [3:0]   p2_row,
  input  logic [1:0]   p2_tile,
  input  logic [127:0] p2_data,

  input  logic         p3_valid,
  input  logic [1:0]   p3_band,
  input  logic [3:0]   p3_row,
  input  logic [1:0]   p3_tile,
  input  logic [127:0] p3_data,

  input  logic         drain_start,
  input  logic [1:0]   drain_tile,

  output logic         dr_valid,
  output logic         dr_last,
  output logic [255:0] dr_data,

  input  logic         dr_credit
);

  logic                                          rst_q;
  logic                                          gate_en_q;
  logic                                          enable_q;
  logic                                          gated_clk;

  logic [LANES-1:0]                              part_valid;
  logic [LANES-1:0][1:0]                         part_band;
  logic [LANES-1:0][3:0]                         part_row;
  logic [LANES-1:0][1:0]                         part_tile;
  logic [LANES-1:0][PARTIAL_BITS-1:0]            part_data;
  logic [LANES-1:0]                              part_valid_q;
  logic [LANES-1:0][1:0]                         part_band_q;
  logic [LANES-1:0][3:0]                         part_row_q;
  logic [LANES-1:0][1:0]                         part_tile_q;
  logic [LANES-1:0][PARTIAL_BITS-1:0]            part_data_q;

  logic [LANES+1:0]                              source_valid;
  logic [LANES+1:0][1:0]                         source_band;
  logic [LANES+1:0][3:0]                         source_row;
  logic [LANES+1:0][1:0]                         source_tile;
  logic [LANES+1:0][BAND_COLS-1:0][SUM_BITS-1:0] source_data;

  logic                                          drain_start_q;
  logic [1:0]                                    drain_tile_q;
  logic                                          dr_credit_q;
  logic [3:0]                                    credits;
  logic                                          credit_take;

  logic [LANES-1:0]                              access_read;
  logic [LANES-1:0]                              band_read;
  logic [RESULT_ADDRESS_BITS-1:0]                drain_address;
  logic [LANES-1:0][BAND_COLS-1:0][SUM_BITS-1:0] read_data;
  logic [LANES-1:0][TILES-1:0]                   written;
  logic [TILES-1:0]                              written_clear;
  logic                                          beat_valid;
  logic                                          beat_last;
  logic [2*PARTIAL_BITS-1:0]                     beat_data;

  // Register reset and gate enable
  always_ff @(posedge clk) begin
    rst_q <= rst;
    gate_en_q <= gate_en;
    enable_q <= gate_en_q || rst_q;
  end

  // Gate the root clock
  spmm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Tie the scan outputs
  assign scan_out = '0;

  // Register the partials
  // These registers stay on the free clock, because the first partial can
  // arrive a few cycles after the top opens the gate.
  assign part_valid = {p3_valid, p2_valid, p1_valid, p0_valid};
  assign part_band = {p3_band, p2_band, p1_band, p0_band};
  assign part_row = {p3_row, p2_row, p1_row, p0_row};
  assign part_tile = {p3_tile, p2_tile, p1_tile, p0_tile};
  assign part_data = {p3_data, p2_data, p1_data, p0_data};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      part_valid_q <= '0;
    end else begin
      part_valid_q <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (part_valid[n]) begin
        part_band_q[n] <= part_band[n];
        part_row_q[n] <= part_row[n];
        part_tile_q[n] <= part_tile[n];
        part_data_q[n] <= part_data[n];
      end
    end
  end

  // Register the drain request and credits
  // These also stay on the free clock. The output buffer returns credits
  // after the last half-row, when the top may already have closed the gate,
  // and a request that arrives while the gate is closed must reach the check.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_start_q <= 1'b0;
      dr_credit_q <= 1'b0;
    end else begin
      drain_start_q <= drain_start;
      dr_credit_q <= dr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_tile_q <= drain_tile;
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (rst_q) begin
      credits <= 4'(OUT_BUFFER_BEATS);
    end else if (dr_credit_q && !credit_take) begin
      credits <= credits + 4'd1;
    end else if (credit_take && !dr_credit_q) begin
      credits <= credits - 4'd1;
    end
  end

  // Pad the lane row with empty sources at both ends
  assign source_valid = {1'b0, part_valid_q, 1'b0};
  assign source_band = {2'd0, part_band_q, 2'd0};
  assign source_row = {4'd0, part_row_q, 4'd0};
  assign source_tile = {2'd0, part_tile_q, 2'd0};
  assign source_data = {{PARTIAL_BITS{1'b0}}, part_data_q, {PARTIAL_BITS{1'b0}}};

  // Accumulate each band from its own lane and both neighbours
  spmm_accumulate #(
    .BAND (2'd0)
  ) u_band0 (
    .clk           (gated_clk),
    .rst           (rst_q),
    .source_valid  (source_valid[0+:3]),
    .source_band   (source_band[0+:3]),
    .source_row    (source_row[0+:3]),
    .source_tile   (source_tile[0+:3]),
    .source_data   (source_data[0+:3]),
    .access_read   (access_read[0]),
    .drain_read    (band_read[0]),
    .drain_address (drain_address),
    .read_data     (read_data[0]),
    .written       (written[0]),
    .written_clear (written_clear)
  );

  spmm_accumulate #(
    .BAND (2'd1)
  ) u_band1 (
    .clk           (gated_clk),
    .rst           (rst_q),
    .source_valid  (source_valid[1+:3]),
    .source_band   (source_band[1+:3]),
    .source_row    (source_row[1+:3]),
    .source_tile   (source_tile[1+:3]),
    .source_data   (source_data[1+:3]),
    .access_read   (access_read[1]),
    .drain_read    (band_read[1]),
    .drain_address (drain_address),
    .read_data     (read_data[1]),
    .written       (written[1]),
    .written_clear (written_clear)
  );

  spmm_accumulate #(
    .BAND (2'd2)
  ) u_band2 (
    .clk           (gated_clk),
    .rst           (rst_q),
    .source_valid  (source_valid[2+:3]),
    .source_band   (source_band[2+:3]),
    .source_row    (source_row[2+:3]),
    .source_tile   (source_tile[2+:3]),
    .source_data   (source_data[2+:3]),
    .access_read   (access_read[2]),
    .drain_read    (band_read[2]),
    .drain_address (drain_address),
    .read_data     (read_data[2]),
    .written       (written[2]),
    .written_clear (written_clear)
  );

  spmm_accumulate #(
    .BAND (2'd3)
  ) u_band3 (
    .clk           (gated_clk),
    .rst           (rst_q),
    .source_valid  (source_valid[3+:3]),
    .source_band   (source_band[3+:3]),
    .source_row    (source_row[3+:3]),
    .source_tile   (source_tile[3+:3]),
    .source_data   (source_data[3+:3]),
    .access_read   (access_read[3]),
    .drain_read    (band_read[3]),
    .drain_address (drain_address),
    .read_data     (read_data[3]),
    .written       (written[3]),
    .written_clear (written_clear)
  );

  // Drain finished tiles
  spmm_drain u_drain (
    .clk              (gated_clk),
    .rst              (rst_q),
    .start            (drain_start_q),
    .start_tile       (drain_tile_q),
    .credit_available (credits != 4'd0),
    .credit_take      (credit_take),
    .access_read      (access_read),
    .band_read        (band_read),
    .read_address     (drain_address),
    .read_data        (read_data),
    .written          (written),
    .written_clear    (written_clear),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_data        (beat_data)
  );

  // Register the drain outputs
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
    end else begin
      dr_valid <= beat_valid;
      dr_last <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      dr_data <= beat_data;
    end
  end

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst_q),
    .armed (checks_armed)
  );

  // Check that the gate is open for every request
  always @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert_gate: assert (enable_q || !(|part_valid_q || drain_start_q));
    end
  end

  // Check that the partials of one cycle share row and tile
  always @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      for (int n = 1; n < LANES; n++) begin
        for (int m = 0; m < n; m++) begin
          assert (!(part_valid_q[n] && part_valid_q[m] && part_row_q[n] != part_row_q[m]));
          assert (!(part_valid_q[n] && part_valid_q[m] && part_tile_q[n] != part_tile_q[m]));
        end
      end
    end
  end

  // Check the credits
  always @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert_credit_limit: assert (credits <= 4'(OUT_BUFFER_BEATS));
      assert_credit_return: assert (!(dr_credit_q && !credit_take && credits == 4'(OUT_BUFFER_BEATS)));
      assert_credit_held: assert (!(credit_take && credits == 4'd0));
    end
  end

endmodule
