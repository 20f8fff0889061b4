// spmm_lane netlist under another module name, which leaves the lanes unlinked
module spmm_lane_renamed (clk);
  input clk;
endmodule
