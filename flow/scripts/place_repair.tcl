# Setup repair on the placed netlist

# Repair with the setup margin of the later repairs
# The flow drops SETUP_SLACK_MARGIN at placement, so the margin comes from
# its copy.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
utl::info FLW 913 "Placement violations [check_placement -verbose]."

# Connect the supply pins of the cells added since the grid
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
