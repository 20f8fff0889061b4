// Sequential cell models for the scan shift run

// The kit's own models of these cells are built on sequential primitives,
// which Verilator does not take. These follow the liberty functions of the
// RVT cells. The bench renames LVT and SLVT cells to RVT, as their functions
// are the same.

`define SPMM_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= !(SE ? SI : D); \
endmodule

`define SPMM_FLOP_QN(name, edge_kind) \
module name (output reg QN, input D, input CLK); \
  always @(edge_kind CLK) QN <= !D; \
endmodule

`define SPMM_FLOP_Q(name, edge_kind) \
module name (output reg Q, input D, input CLK); \
  always @(edge_kind CLK) Q <= D; \
endmodule

`define SPMM_LATCH(name, open_level) \
module name (output reg Q, input D, input CLK); \
  always_latch if (CLK == open_level) Q = D; \
endmodule

`define SPMM_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_q; \
  always_latch if (!CLK) enable_q = ENA | SE; \
  assign GCLK = CLK & enable_q; \
endmodule

`SPMM_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SPMM_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SPMM_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SPMM_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`SPMM_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`SPMM_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`SPMM_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`SPMM_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`SPMM_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`SPMM_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`SPMM_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`SPMM_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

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

// Reset and set are active low, and set wins as in the kit's model
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule

`undef SPMM_SCAN_FLOP
`undef SPMM_FLOP_QN
`undef SPMM_FLOP_Q
`undef SPMM_LATCH
`undef SPMM_CLOCK_GATE
