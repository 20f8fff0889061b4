# spmm_tile place and route
set period 943

# Leave scan_en free, so the flow repairs setup on functional paths and hold
# on shift paths in one pass
set scan_enable ""

source constraints/spmm_tile.sdc

# Leave hold from core_clk to axil_clk to the routed hold stage
# With both corners loaded, the flow gives axil_clk the slow corner's latency
# up to the divider's gate at the fast corner as well, so these paths read
# up to 150 ps short of hold where each corner alone meets them. Repaired on
# that view, they took chains of 112 ps delay cells that broke setup at the
# slow corner by up to 83 ps on the global routes (run top-3), and 532 cells
# on the routed database with setup 22 ps short (run top-4). The stage
# 5_5_hold (flow/scripts/eco_hold.tcl) repairs them with one corner loaded
# at a time and sign-off's constraints of each mode.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]
