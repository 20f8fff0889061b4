# spmm_tile functional mode at 300 ps, which flat_timing must reject
set period 300
set scan_enable 0
source constraints/spmm_tile.sdc
