# spmm_tile place and route
set period 943

# Leave scan_en free, so the flow repairs setup on functional paths and hold
# on shift paths in one pass
set scan_enable ""

source constraints/spmm_tile.sdc
