// Four-state models of the sequential cells

// These stand in for the kit's sequential models, which are built on
// sequential primitives with timing-check gates. A plain edge process runs
// more than twice as fast in Icarus. The functions follow the kit's liberty
// files. A rising edge to an unknown clock level keeps the output only where
// the new value equals the old one. An edge from an unknown level to 1 counts
// as a clean edge. A clock gate with an unknown enable is still seen, as its
// output rises from 0 to unknown.

`define SPMM_CAPTURE(output_name, value) \
  always @(posedge CLK) \
    if (CLK === 1'b1) output_name <= value; \
    else output_name <= (output_name === (value)) ? output_name : 1'bx;

`define SPMM_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  initial QN = 1'bx; \
  `SPMM_CAPTURE(QN, !(SE ? SI : D)) \
endmodule

`define SPMM_FLOP_QN(name) \
module name (output reg QN, input D, input CLK); \
  initial QN = 1'bx; \
  `SPMM_CAPTURE(QN, !D) \
endmodule

`define SPMM_FLOP_Q(name) \
module name (output reg Q, input D, input CLK); \
  initial Q = 1'bx; \
  `SPMM_CAPTURE(Q, D) \
endmodule

`define SPMM_LATCH(name, open_level) \
module name (output reg Q, input D, input CLK); \
  initial Q = 1'bx; \
  always @(CLK or D) begin \
    if (CLK === open_level) Q = D; \
    else if (CLK !== !open_level && Q !== D) Q = 1'bx; \
  end \
endmodule

// Pass the enable while the clock is low, and lose it when an unknown clock meets a different enable
`define SPMM_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_q = 1'bx; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) enable_q = ENA | SE; \
    else if (CLK !== 1'b1 && enable_q !== (ENA | SE)) enable_q = 1'bx; \
  end \
  assign GCLK = CLK & enable_q; \
endmodule

`SPMM_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SPMM_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SPMM_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SPMM_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`SPMM_FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`SPMM_FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`SPMM_FLOP_QN(DFFHQNx3_ASAP7_75t_R)
`SPMM_FLOP_Q(DFFHQx4_ASAP7_75t_R)

`SPMM_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`SPMM_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`SPMM_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`SPMM_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`SPMM_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`SPMM_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`SPMM_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`SPMM_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Reset and set are active low, and set wins, as in the kit's model
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  initial QN = 1'bx;
  reg last_clock = 1'bx;
  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN === 1'b0) QN <= 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1) QN <= 1'bx;
    else if (last_clock === 1'b0 && CLK === 1'b1) QN <= !D;
    else if ((last_clock === 1'b0 && CLK === 1'bx) || (last_clock === 1'bx && CLK === 1'b1))
      QN <= (QN === !D) ? QN : 1'bx;
    last_clock = CLK;
  end
endmodule

`undef SPMM_CAPTURE
`undef SPMM_SCAN_FLOP
`undef SPMM_FLOP_QN
`undef SPMM_FLOP_Q
`undef SPMM_LATCH
`undef SPMM_CLOCK_GATE
