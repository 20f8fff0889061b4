// Result register file

module spmm_rf_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_done_q;
  logic [63:0] macro_data;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
      read_done_q <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address_q <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // Write whole words
  // The mask is tied high rather than driven from registers, because each
  // of its 64 pins would need its own hold buffers.
  fakeregfile_64x64 u_macro (
    .rdata_out (macro_data),
    .wdata_in  (write_data_q),
    .raddr_in  (read_address_q),
    .waddr_in  (write_address_q),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable_q),
    .ren_in    (read_enable_q),
    .wclk      (clk),
    .rclk      (clk)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (read_done_q) begin
      read_data <= macro_data;
    end
  end

endmodule
