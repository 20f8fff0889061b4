# spmm_tile scan shift mode
set period 10000
set scan_enable 1
source constraints/spmm_tile.sdc
