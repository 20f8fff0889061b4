{
  "top": "spmm_tile",
  "files": [
    "build/b0/rtl/spmm_pkg.sv",
    "build/b0/rtl/spmm_clock_gate.sv",
    "build/b0/rtl/spmm_check_arm.sv",
    "build/b0/rtl/spmm_sram_ptr.sv",
    "build/b0/rtl/spmm_sram_entry.sv",
    "build/b0/rtl/spmm_sram_aop.sv",
    "build/b0/rtl/spmm_group_build.sv",
    "build/b0/rtl/spmm_fetch.sv",
    "build/b0/rtl/spmm_group_queue.sv",
    "build/b0/rtl/spmm_lend_rule.sv",
    "build/b0/rtl/spmm_lend_port.sv",
    "build/b0/rtl/spmm_stage.sv",
    "build/b0/rtl/spmm_columns.sv",
    "build/b0/rtl/spmm_pe.sv",
    "build/b0/rtl/spmm_array.sv",
    "build/b0/rtl/spmm_partial_out.sv",
    "build/b0/rtl/spmm_lane.sv",
    "build/b0/rtl/spmm_rf_result.sv",
    "build/b0/rtl/spmm_accumulate.sv",
    "build/b0/rtl/spmm_drain.sv",
    "build/b0/rtl/spmm_merger.sv",
    "build/b0/rtl/spmm_reset_sync.sv",
    "build/b0/rtl/spmm_clocking.sv",
    "build/b0/rtl/spmm_stream_in.sv",
    "build/b0/rtl/spmm_job_ctrl.sv",
    "build/b0/rtl/spmm_lend_stage.sv",
    "build/b0/rtl/spmm_out_buffer.sv",
    "build/b0/rtl/spmm_regfile.sv",
    "build/b0/rtl/spmm_tile.sv"
  ],
  "spec": "doc/specification.rst",
  "model": "build/b0/model/spmm_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmm_tile_tb",
    "files": [
      "build/b0/tb/spmm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/b0/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lend_skew",
      "+test=lend_last",
      "+test=empty_band",
      "+test=dense_band",
      "+test=drain_end",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=axil_regs",
      "+test=lend_rules",
      "+test=lend_b0 +cases=eco/b0/cases"
    ]
  },
  "macros": [
    "fakeram_32x46",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "spmm_lane",
    "spmm_merger"
  ],
  "flow": {
    "config": "flow/spmm_tile/config.mk",
    "sdc": [
      "constraints/spmm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "mac_utilization",
    "claimed": null
  }
}
