# spmm_lane functional mode
set period 943
set scan_enable 0
set port_driver BUFx4_ASAP7_75t_R
source constraints/spmm_lane.sdc
