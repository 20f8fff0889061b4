# RTL sources of each level

LANE_SOURCES = $(addprefix rtl/, spmm_pkg.sv spmm_lane.sv spmm_fetch.sv \
  spmm_group_build.sv spmm_group_queue.sv spmm_lend_port.sv spmm_lend_rule.sv \
  spmm_stage.sv spmm_columns.sv spmm_array.sv spmm_pe.sv spmm_partial_out.sv \
  spmm_clock_gate.sv spmm_sram_ptr.sv spmm_sram_entry.sv spmm_sram_aop.sv \
  spmm_check_arm.sv)

MERGER_SOURCES = $(addprefix rtl/, spmm_pkg.sv spmm_merger.sv \
  spmm_accumulate.sv spmm_drain.sv spmm_rf_result.sv spmm_clock_gate.sv \
  spmm_check_arm.sv)

TILE_SOURCES = $(addprefix rtl/, spmm_pkg.sv spmm_tile.sv spmm_stream_in.sv \
  spmm_job_ctrl.sv spmm_lend_stage.sv spmm_out_buffer.sv spmm_regfile.sv \
  spmm_clocking.sv spmm_reset_sync.sv spmm_clock_gate.sv spmm_check_arm.sv)
