// Four-state clock gate model

module ICGx2_ASAP7_75t_R (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_q;

  // Pass the enable while the clock is low, and lose it when an unknown clock meets a changing enable
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_q = ENA | SE;
    end else if (CLK !== 1'b1 && enable_q !== (ENA | SE)) begin
      enable_q = 1'bx;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
