include = "signoff/spmm_lane.limits.toml"
design = "designs/spmm_lane_b0.json"

[files]
synth = "build/b0/synth/results/asap7/spmm_lane/base/1_2_yosys.v"
odb = "build/b0/spmm_lane/results/asap7/spmm_lane/base/6_final.odb"
gds = "build/b0/spmm_lane/results/asap7/spmm_lane/base/6_final.gds"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The bench runs the whole tile, so the merger's register file needs its
# model here too; the kit's model of it has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/spmm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmm_lane.shift.sdc"]

# Partition budget: the outside 60% of the period at each registered port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

# The B0 stepping is a metal and cell ECO on the routed A0 lane: the ports,
# pins, outline and clock tree stay, and no A0 cell moves
[frozen]
start = "build/spmm_lane/results/asap7/spmm_lane/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The four B0 flops, two in the fetch unit and two in the group queue, join
# the clock leaves of their neighbours. The patch sweeps the base lane's
# gates that its new cones leave without a load; the names below are those
# of the base lane of run release-4, as the patch's report
# (eco/scripts/lane_b0_report.tcl) and this check list them.
except = [
  "u_fetch.borrow_ready_q$_SDFFE_PP1P_", "u_fetch.empty_window_q$_SDFFE_PP1P_",
  "u_group_queue.three_queued$_SDFF_PP0_", "u_group_queue.two_queued$_SDFF_PP0_",
  "_31417_", "_31418_", "_31420_", "_31423_", "_31424_", "_31426_",
  "_31427_", "_31428_", "_31429_", "_31430_", "_31431_", "_31432_",
  "_31433_", "_31437_", "_31438_", "_31439_", "_31440_", "_31954_",
  "_31956_", "_31957_", "_31958_", "_31959_", "_31960_", "_33880_",
  "_33881_", "_33882_", "_33883_", "_33884_", "_33887_", "_33990_",
  "_33991_", "_33992_", "_33993_", "_33994_", "_33995_", "_33996_",
  "_33997_", "_33998_", "_34056_", "_34057_", "_34058_", "_34137_",
  "_34138_", "_34178_", "_34179_", "_34180_", "_34181_", "_34182_",
  "_34183_", "_34184_", "_34185_", "_34186_", "_34187_", "_34188_",
  "_34189_", "_34190_", "_34191_", "_34192_", "_34193_", "_34195_",
  "_34196_", "_34205_", "_34206_", "_34218_", "_34219_", "_34238_",
  "_34240_", "_34243_", "_34244_", "_34245_", "place3185", "place3194",
]
reason = "the B0 flops of the fetch unit's window count and of the group queue's count flags join the clock leaves of their neighbours, and the gates of the cones that the patch replaces are swept"

# The ECO's own bound
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
