name,figure,value
spmm_lane,bench_compute_cycles,7840
spmm_lane,bench_cycles,10257
spmm_lane,bench_macs,491520
spmm_lane,bench_pe_rows,4
spmm_lane,cell_area_um2,4189.69
spmm_lane,core_area_um2,12060.6
spmm_lane,die_area_um2,12544.6
spmm_lane,excepted_endpoints,0
spmm_lane,exceptions,1
spmm_lane,hold_slack_ns,0.012587
spmm_lane,period_ns,0.943
spmm_lane,power_mw,26.2957
spmm_lane,setup_slack_ns,0.045685
spmm_lane,synth_cells,21479
spmm_lane,timed_endpoints,22488
spmm_lane,wire_length_um,162329
spmm_lane_b0,bench_compute_cycles,7840
spmm_lane_b0,bench_cycles,10258
spmm_lane_b0,bench_macs,491520
spmm_lane_b0,bench_pe_rows,4
spmm_lane_b0,cell_area_um2,4191.91
spmm_lane_b0,core_area_um2,12060.6
spmm_lane_b0,die_area_um2,12544.6
spmm_lane_b0,eco_cells_added_or_moved,87
spmm_lane_b0,excepted_endpoints,0
spmm_lane_b0,exceptions,1
spmm_lane_b0,hold_slack_ns,0.01341
spmm_lane_b0,period_ns,0.943
spmm_lane_b0,power_mw,26.2542
spmm_lane_b0,setup_slack_ns,0.039724
spmm_lane_b0,synth_cells,21822
spmm_lane_b0,timed_endpoints,22504
spmm_lane_b0,wire_length_um,162809
spmm_merger,bench_compute_cycles,7840
spmm_merger,bench_cycles,10257
spmm_merger,bench_macs,491520
spmm_merger,bench_pe_rows,4
spmm_merger,cell_area_um2,3418.08
spmm_merger,core_area_um2,10131.4
spmm_merger,die_area_um2,10707.6
spmm_merger,excepted_endpoints,0
spmm_merger,exceptions,1
spmm_merger,hold_slack_ns,0.003439
spmm_merger,period_ns,0.943
spmm_merger,power_mw,69.2052
spmm_merger,setup_slack_ns,0.008557
spmm_merger,synth_cells,19299
spmm_merger,timed_endpoints,17176
spmm_merger,wire_length_um,198004
spmm_tile,bench_compute_cycles,7840
spmm_tile,bench_cycles,10257
spmm_tile,bench_macs,491520
spmm_tile,bench_pe_rows,4
spmm_tile,cell_area_um2,2731.55
spmm_tile,core_area_um2,95186.3
spmm_tile,die_area_um2,96606.4
spmm_tile,excepted_endpoints,24
spmm_tile,exceptions,3
spmm_tile,hold_slack_ns,0.009309
spmm_tile,mac_utilization,0.979592
spmm_tile,max_delays_ns,0.943
spmm_tile,outline_aspect,2.00492
spmm_tile,period_ns,0.943
spmm_tile,power_mw,177.814
spmm_tile,setup_slack_ns,0.014441
spmm_tile,synth_cells,10665
spmm_tile,timed_endpoints,21164
spmm_tile,wire_length_um,218244
spmm_tile_b0,bench_compute_cycles,7840
spmm_tile_b0,bench_cycles,10258
spmm_tile_b0,bench_macs,491520
spmm_tile_b0,bench_pe_rows,4
spmm_tile_b0,cell_area_um2,2731.55
spmm_tile_b0,core_area_um2,95186.3
spmm_tile_b0,die_area_um2,96606.4
spmm_tile_b0,excepted_endpoints,24
spmm_tile_b0,exceptions,3
spmm_tile_b0,hold_slack_ns,0.008398
spmm_tile_b0,mac_utilization,0.979592
spmm_tile_b0,max_delays_ns,0.943
spmm_tile_b0,outline_aspect,2.00492
spmm_tile_b0,period_ns,0.943
spmm_tile_b0,power_mw,177.642
spmm_tile_b0,setup_slack_ns,0.014441
spmm_tile_b0,synth_cells,10665
spmm_tile_b0,timed_endpoints,21164
spmm_tile_b0,wire_length_um,218244
