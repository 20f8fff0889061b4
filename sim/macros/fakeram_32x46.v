// Behavioural model of fakeram_32x46

module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0]  addr_in,
  input             we_in,
  input      [45:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [45:0] memory [0:31];

  // Write the whole word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read one cycle after the address, unknown after any other cycle
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
