# Setup repair on the placed netlist

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 913 "Placement violations [check_placement -verbose]."

# Connect the supply pins of the cells added since the grid
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
