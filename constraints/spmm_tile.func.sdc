# spmm_tile functional mode
set period 943
set scan_enable 0
source constraints/spmm_tile.sdc
