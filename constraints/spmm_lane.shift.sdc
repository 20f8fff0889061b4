# spmm_lane scan shift mode
set period 10000
set scan_enable 1
set port_driver BUFx4_ASAP7_75t_R
source constraints/spmm_lane.sdc
