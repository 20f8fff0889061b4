include = "signoff/spmm_tile.limits.toml"
design = "designs/spmm_tile.json"
patience = 4

[files]
synth = "build/spmm_tile/results/asap7/spmm_tile/base/1_2_yosys.v"
odb = "build/spmm_tile/results/asap7/spmm_tile/base/6_final.odb"
gds = "build/spmm_tile/results/asap7/spmm_tile/base/6_final.gds"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The kit's model of the register file has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "spmm_lane"
lef = "build/spmm_lane/abstract/spmm_lane.lef"
gds = "build/spmm_lane/results/asap7/spmm_lane/base/6_final.gds"
lib = { slow = "build/spmm_lane/abstract/spmm_lane_slow.lib", typical = "build/spmm_lane/abstract/spmm_lane_typical.lib", fast = "build/spmm_lane/abstract/spmm_lane_fast.lib" }

[[macro]]
name = "spmm_merger"
lef = "build/spmm_merger/abstract/spmm_merger.lef"
gds = "build/spmm_merger/results/asap7/spmm_merger/base/6_final.gds"
lib = { slow = "build/spmm_merger/abstract/spmm_merger_slow.lib", typical = "build/spmm_merger/abstract/spmm_merger_typical.lib", fast = "build/spmm_merger/abstract/spmm_merger_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spmm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmm_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"
