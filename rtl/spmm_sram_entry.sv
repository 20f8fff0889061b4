// Entry memory wrapper

module spmm_sram_entry (
  input  logic        clk,
  input  logic        rst,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  // Hold the macro deselected between accesses
  // The macro must not see an unknown address while selected, and its
  // output is unknown after an idle cycle, so only requested data is used.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read || write;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_data_q <= write_data;
    end
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
