# spmm_merger place and route
set period 943

# Leave scan_en free, so the flow repairs setup on functional paths and hold
# on shift paths in one pass
set scan_enable ""

# Give the inputs a transition instead of a driving cell, because
# write_timing_model would count the cell into every arc of the partition's
# views
set port_driver ""

source constraints/spmm_merger.sdc
