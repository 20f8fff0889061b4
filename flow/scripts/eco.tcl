# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/eco_route.tcl

eco_extract $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before
eco_report "before repair"

# Note each net's pins and each cell's master
set pins_before [eco_pins]
set masters [eco_masters]

# Open the global route for edits
remove_fillers
global_route -start_incremental

# Give the nets that the repair makes a placement estimate
# Read over nothing, the extraction leaves every new net without wire
# (EST-0027), so a hold buffer that the repair put at an input port of the
# merger was timed without the 12.5 fF of wire that it then drove: setup
# read +19.9 ps before the repair and -70.9 ps after it, and sign-off -103.3
# ps (run release-6). Read over a placement estimate, the extraction gives
# every routed net its wire and the repair estimates the nets it makes.
if { [env_var_equals ECO_REPAIR_ON_ESTIMATES 1] } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
}

# Repair slew, setup and hold on the extracted parasitics
# Nets that repair_design or repair_timing create have no parasitics until
# the next extraction (EST-0027), so those few are timed without wire.
if { [env_var_exists_and_non_empty CTS_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
# Leave slew margin for the reroute
# Routed again, a neighbour's net of the merger's repair reached 320.56 ps
# at a clock gate's enable against 320 ps (run release-2), so slew is
# repaired with a margin, and again after the hold buffers load their nets.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold

# Repair slew after hold on placement estimates
# repair_design builds a net's tree from its global route, and the routes of
# the nets that the hold buffers split are stale until the route ends
# (RSZ-0074 on the lane, run release-3). The extracted parasitics are read
# again over the estimate, so only the new nets are estimated.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
repair_design_helper

eco_route 5_4_eco $pins_before $masters
