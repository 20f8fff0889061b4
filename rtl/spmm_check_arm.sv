// Check arming

module spmm_check_arm (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // The flag has an initial value, unlike the registers, so that the checks
  // ignore the random state that a simulation may start from. Synthesis
  // keeps nothing of it, as only assertions read it.
  bit armed_q = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
