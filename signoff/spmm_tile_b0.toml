include = "signoff/spmm_tile.limits.toml"
design = "designs/spmm_tile_b0.json"
patience = 4

[files]
synth = "build/spmm_tile/results/asap7/spmm_tile/base/1_2_yosys.v"
odb = "build/b0/spmm_tile/results/asap7/spmm_tile/base/6_final.odb"
gds = "build/b0/spmm_tile/results/asap7/spmm_tile/base/6_final.gds"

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
lef = "build/b0/spmm_lane/abstract/spmm_lane.lef"
gds = "build/b0/spmm_lane/results/asap7/spmm_lane/base/6_final.gds"
# The B0 lane's own run judges this GDS
report = "build/signoff/spmm_lane_b0/report.json"
lib = { slow = "build/b0/spmm_lane/abstract/spmm_lane_slow.lib", typical = "build/b0/spmm_lane/abstract/spmm_lane_typical.lib", fast = "build/b0/spmm_lane/abstract/spmm_lane_fast.lib" }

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

# Reset inputs into their two-flop synchronizers, asserted at once and
# released on the synchronizers' own clocks; the shift mode holds no reset,
# so these are listed for func
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_clocking.u_core_sync.meta_q", "u_clocking.u_core_sync.rst_out_n", "u_clocking.u_hold_sync.meta_q", "u_clocking.u_hold_sync.rst_out_n"]
reason = "core_rst_n is asynchronous; its synchronizer and the AXI4-Lite hold synchronizer assert at once; its synchronizer releases after two core_clk edges, and the hold synchronizer after two axil_clk edges, which come only once the divider runs again after the core reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axil_rst_n"]
to = ["u_clocking.u_axil_sync.meta_q", "u_clocking.u_axil_sync.rst_out_n", "u_clocking.u_hold_sync.meta_q", "u_clocking.u_hold_sync.rst_out_n"]
reason = "axil_rst_n is asynchronous; its synchronizer and the AXI4-Lite hold synchronizer assert at once and release after two axil_clk edges"

# The AXI4-Lite responses are always OKAY, and registers are 32-bit words
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access completes with an OKAY response (interface document, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two low address bits are not decoded (interface document, registers)"

# The top is the A0 top's own final database, copied unchanged, with the
# B0 lane's views and layout. No [frozen] table: compared with itself it is
# an error in sign-off ("frozen.start is the final layout itself", run
# release-4), and the B0 lane's own run holds the ECO to its frozen limits.
