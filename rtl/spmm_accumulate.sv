// Band accumulation

module spmm_accumulate
  import spmm_pkg::*;
#(
  parameter logic [1:0] BAND = 2'd0
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // Partials from the west, own and east lanes
  input  logic [2:0]                              source_valid,
  input  logic [2:0][1:0]                         source_band,
  input  logic [2:0][3:0]                         source_row,
  input  logic [2:0][1:0]                         source_tile,
  input  logic [2:0][BAND_COLS-1:0][SUM_BITS-1:0] source_data,

  // Read port shared with the drain
  output logic                                    access_read,
  input  logic                                    drain_read,
  input  logic [RESULT_ADDRESS_BITS-1:0]          drain_address,
  output logic [BAND_COLS-1:0][SUM_BITS-1:0]      read_data,

  // Written flags, one a tile
  output logic [TILES-1:0]                        written,
  input  logic [TILES-1:0]                        written_clear
);

  logic [2:0]                              hit;
  logic                                    band_hit;
  logic [3:0]                              row;
  logic [1:0]                              tile;
  logic [RESULT_ADDRESS_BITS-1:0]          address;
  logic                                    first;
  logic [TILES-1:0]                        written_set;
  logic [2:0][BAND_COLS-1:0][SUM_BITS-1:0] operand;
  logic [BAND_COLS-1:0][SUM_BITS-1:0]      sum;

  logic                                    read_enable;
  logic [RESULT_ADDRESS_BITS-1:0]          read_address;

  logic                                    stage1_valid;
  logic                                    stage1_first;
  logic [RESULT_ADDRESS_BITS-1:0]          stage1_address;
  logic [BAND_COLS-1:0][SUM_BITS-1:0]      stage1_sum;
  logic                                    stage2_valid;
  logic                                    stage2_first;
  logic [RESULT_ADDRESS_BITS-1:0]          stage2_address;
  logic [BAND_COLS-1:0][SUM_BITS-1:0]      stage2_sum;
  logic                                    stage3_valid;
  logic                                    stage3_first;
  logic [RESULT_ADDRESS_BITS-1:0]          stage3_address;
  logic [BAND_COLS-1:0][SUM_BITS-1:0]      stage3_sum;

  logic [BAND_COLS-1:0][SUM_BITS-1:0]      stored;
  logic [BAND_COLS-1:0][SUM_BITS-1:0]      write_data;

  // Steer the partials of this band
  always_comb begin
    row = '0;
    tile = '0;
    for (int s = 0; s < 3; s++) begin
      hit[s] = source_valid[s] && source_band[s] == BAND;
      operand[s] = hit[s] ? source_data[s] : '0;
      row = row | (hit[s] ? source_row[s] : 4'd0);
      tile = tile | (hit[s] ? source_tile[s] : 2'd0);
    end
  end

  assign band_hit = |hit;
  assign address = {tile, row};
  assign first = !written[tile];
  assign access_read = band_hit && !first;

  // Sum up to three partials
  always_comb begin
    for (int c = 0; c < BAND_COLS; c++) begin
      sum[c] = operand[0][c] + operand[1][c] + operand[2][c];
    end
  end

  // Mark the tile written after the band's first beat
  // The flag is set on the last row of the beat, so every row of that beat
  // skips the read and the next beat reads what it wrote.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      written_set[t] = band_hit && row == 4'(A_ROWS - 1) && tile == 2'(t);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst || written_clear[t]) begin
        written[t] <= 1'b0;
      end else if (written_set[t]) begin
        written[t] <= 1'b1;
      end
    end
  end

  // Share the read port with the drain
  assign read_enable = access_read || drain_read;
  assign read_address = access_read ? address : drain_address;

  // Carry the sum until the stored word arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= band_hit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (band_hit) begin
      stage1_first <= first;
      stage1_address <= address;
      stage1_sum <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_first <= stage1_first;
      stage2_address <= stage1_address;
      stage2_sum <= stage1_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_first <= stage2_first;
      stage3_address <= stage2_address;
      stage3_sum <= stage2_sum;
    end
  end

  // Add the stored word
  always_comb begin
    for (int c = 0; c < BAND_COLS; c++) begin
      stored[c] = stage3_first ? '0 : read_data[c];
      write_data[c] = stage3_sum[c] + stored[c];
    end
  end

  // Store columns 4b and 4b+1 low, 4b+2 and 4b+3 high
  spmm_rf_result u_file_low (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[1:0]),
    .write_enable  (stage3_valid),
    .write_address (stage3_address),
    .write_data    (write_data[1:0])
  );

  spmm_rf_result u_file_high (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[3:2]),
    .write_enable  (stage3_valid),
    .write_address (stage3_address),
    .write_data    (write_data[3:2])
  );

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // Check that no access meets an earlier one to the same word
  always @(posedge clk) begin
    if (checks_armed && !rst && band_hit) begin
      assert_overlap_1: assert (!(stage1_valid && stage1_address == address));
      assert_overlap_2: assert (!(stage2_valid && stage2_address == address));
      assert_overlap_3: assert (!(stage3_valid && stage3_address == address));
    end
  end

  // Check that a drain read never meets an accumulation read
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert_port: assert (!(access_read && drain_read));
    end
  end

endmodule
