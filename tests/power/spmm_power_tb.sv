// Power harness around the tile bench

module spmm_power_tb;

  spmm_tile_tb u_bench ();

  // Dump the tile's activity once the bench opens its window
  string activity_file;
  initial begin
    if ($value$plusargs("activity_vcd=%s", activity_file)) begin
      @(posedge u_bench.activity_dump);
      $dumpfile(activity_file);
      $dumpvars(0, u_bench.dut);
    end
  end

endmodule
