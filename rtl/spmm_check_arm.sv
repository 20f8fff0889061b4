// Check arming

module spmm_check_arm (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // The flags have initial values, unlike the registers, so that the checks
  // ignore the random state that a simulation may start from. Synthesis
  // keeps nothing of them, as only assertions read them. The checks arm only
  // after two cycles of reset, because a reset register that starts at 1 in
  // such a state gives one cycle of reset before the real one arrives.
  bit reset_seen_q = 1'b0;
  bit armed_q = 1'b0;

  always @(posedge clk) begin
    reset_seen_q <= rst;
    if (rst && reset_seen_q) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
