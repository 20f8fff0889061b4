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
except = ["u_fetch.borrow_ready$_SDFFE_PP1P_", "u_fetch.empty_window_q$_SDFFE_PP1P_"]
reason = "the two B0 flops of the fetch unit's window count join the clock leaves of their neighbours"

# The ECO's own bound
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400
