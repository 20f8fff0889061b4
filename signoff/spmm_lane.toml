include = "signoff/spmm_lane.limits.toml"
design = "designs/spmm_lane.json"

[files]
synth = "build/spmm_lane/results/asap7/spmm_lane/base/1_2_yosys.v"
odb = "build/spmm_lane/results/asap7/spmm_lane/base/6_final.odb"
gds = "build/spmm_lane/results/asap7/spmm_lane/base/6_final.gds"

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
