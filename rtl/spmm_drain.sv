// Result drain

module spmm_drain
  import spmm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,

  // Drain request and credits
  input  logic                                          start,
  input  logic [1:0]                                    start_tile,
  input  logic                                          credit_available,
  output logic                                          credit_take,

  // Read ports of the bands
  input  logic [LANES-1:0]                              access_read,
  output logic [LANES-1:0]                              band_read,
  output logic [RESULT_ADDRESS_BITS-1:0]                read_address,
  input  logic [LANES-1:0][BAND_COLS-1:0][SUM_BITS-1:0] read_data,
  input  logic [LANES-1:0][TILES-1:0]                   written,
  output logic [TILES-1:0]                              written_clear,

  // Half-rows towards the output registers
  output logic                                          beat_valid,
  output logic                                          beat_last,
  output logic [2*PARTIAL_BITS-1:0]                     beat_data
);

  logic                    active;
  logic [4:0]              index;
  logic [1:0]              tile;
  logic                    half;
  logic                    last;
  logic                    port_busy;
  logic                    go;
  logic [1:0]              mask;

  logic                    stage1_valid;
  logic                    stage1_half;
  logic                    stage1_last;
  logic [1:0]              stage1_mask;
  logic                    stage2_valid;
  logic                    stage2_half;
  logic                    stage2_last;
  logic [1:0]              stage2_mask;
  logic                    stage3_valid;
  logic                    stage3_half;
  logic                    stage3_last;
  logic [1:0]              stage3_mask;

  logic [PARTIAL_BITS-1:0] even_data;
  logic [PARTIAL_BITS-1:0] odd_data;
  logic [PARTIAL_BITS-1:0] low_data;
  logic [PARTIAL_BITS-1:0] high_data;

  // Pick the next half-row
  assign half = index[0];
  assign last = index == 5'(DRAIN_BEATS - 1);
  assign read_address = {tile, index[4:1]};
  assign port_busy = half ? (access_read[2] || access_read[3]) : (access_read[0] || access_read[1]);
  assign go = active && credit_available && !port_busy;
  assign credit_take = go;
  assign mask = half ? {written[3][tile], written[2][tile]} : {written[1][tile], written[0][tile]};

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      band_read[b] = go && half == 1'(b / 2);
    end
  end

  // Step through the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (go && last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      index <= '0;
    end else if (go) begin
      index <= index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tile <= start_tile;
    end
  end

  // Clear the tile's flags after its last read
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst) begin
        written_clear[t] <= 1'b0;
      end else begin
        written_clear[t] <= go && last && tile == 2'(t);
      end
    end
  end

  // Follow each read until its data is registered
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      stage1_valid <= go;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      beat_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stage1_half <= half;
      stage1_last <= last;
      stage1_mask <= mask;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_half <= stage1_half;
      stage2_last <= stage1_last;
      stage2_mask <= stage1_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_half <= stage2_half;
      stage3_last <= stage2_last;
      stage3_mask <= stage2_mask;
    end
  end

  // Zero the bands that were never written
  assign even_data = stage3_half ? read_data[2] : read_data[0];
  assign odd_data = stage3_half ? read_data[3] : read_data[1];
  assign low_data = stage3_mask[0] ? even_data : '0;
  assign high_data = stage3_mask[1] ? odd_data : '0;

  // Register the half-row on its way east
  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      beat_data <= {high_data, low_data};
      beat_last <= stage3_last;
    end
  end

  // Arm the checks once a reset has passed
  logic checks_armed;

  spmm_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  // Check that a drain never starts during another
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert_start: assert (!(start && (active || stage1_valid || stage2_valid || stage3_valid || beat_valid)));
    end
  end

endmodule
