# Move named cells on the routed top, with every other wire kept
#
# In run release-12 flat timing of the B0 tile missed setup by 1.7 ps at the
# slow corner on one output, u_out_buffer.out_valid_q to m_axis_tvalid, and
# the A0 tile met it by 0.2 ps. Sign-off, whose port budgets count from the
# top's own registers, read +8.6 ps on the same path. The register stands
# 112 um from its port, but the path ran 530 um: from the register north to
# a buffer at y = 139 um, west to its OR3 at x = 259 um, beside the OR3's
# two other inputs, and back east and south to the port. Its cells are
# LVT already, and the clock tree's leaf buffer too, so no threshold swap
# with the wires kept can mend it.
#
# This stage, 5_10_move, reads 5_9_clk's database and moves each cell that
# ECO_MOVE_CELLS names (name, x and y in um, in that order) to its place,
# legalizes the moved cells with every other cell held, frees the wires of
# the cells within ECO_MOVE_FREE_REACH (um) of each, and routes the nets whose
# pins moved and those with every other wire kept (eco_route in
# eco_route.tcl, ECO_ROUTE_ALL = 0, ECO_ROUTE_FALLBACK = 0). The same judges
# as 5_7_fix's (eco_judge.tcl: sign-off's constraints one mode and corner at
# a time, and the own checks' flat timing sessions) read the database before
# and after the route, and the stage stops (FLW-1001) where a judge's worst
# setup or hold slack after the route is below 0. A name that matches no
# cell stops it too (FLW-1000).

source $::env(SCRIPTS_DIR)/load.tcl
set from 5_9_clk
set ::stage 5_10_move
set stage $::stage
load_design $from.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/eco_route.tcl
source $::env(FLOW_SCRIPTS)/legalize.tcl
eco_extract $::env(RESULTS_DIR)/$from.odb ${stage}_before
set before_spef $::env(RESULTS_DIR)/${stage}_before.spef
eco_report "before the moves"

# The judges, with the hold margin of the last hold stage
set ::env(ECO_HOLD_MARGIN) $::env(ECO_FIX_HOLD_MARGIN)
set ::env(ECO_FLAT_JUDGE) $::env(ECO_FIX_FLAT_JUDGE)
source $::env(FLOW_SCRIPTS)/eco_judge.tcl
judge $::env(RESULTS_DIR)/$from.odb $before_spef before

# Note the database before any change, for the route
set pins_before [eco_pins]
set masters [eco_masters]
remove_fillers
global_route -start_incremental

# Move the cells
set moved {}
foreach { name x y } $::env(ECO_MOVE_CELLS) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1000 "ECO_MOVE_CELLS names $name, which the database lacks."
  }
  set box [$inst getBBox]
  puts [format "ECO move: %s %s from (%.3f, %.3f) to (%.3f, %.3f)" $name \
    [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] $x $y]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  lappend moved $inst
}
legalize_only $moved
set reach [ord::microns_to_dbu $::env(ECO_MOVE_FREE_REACH)]
foreach inst $moved {
  set box [$inst getBBox]
  puts [format "ECO move: %s legalized at (%.3f, %.3f)" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
foreach inst $moved {
  puts "ECO move: freed the wires of [eco_free_around $inst $reach] nets around [$inst getName]"
}

# Route the changed nets with every other wire kept, never the whole block
set ::env(ECO_ROUTE_ALL) 0
set ::env(ECO_ROUTE_FALLBACK) 0
set ::env(ECO_DRT_KEPT_ITERATIONS) $::env(ECO_FIX_DRT_ITERATIONS)
set ::env(ECO_DRT_ACCESS_RETRIES) $::env(ECO_FIX_ACCESS_RETRIES)
eco_route $stage $pins_before $masters

# Judge the routed result on its extraction
set found [judge $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/${stage}_after.spef routed]
set failed {}
dict for { key slack } [dict get $found worst] {
  if { $slack < 0 } {
    lappend failed "$key [format %.1f $slack] ps"
  }
}
if { [llength $failed] } {
  utl::error FLW 1001 "After the moves, judges read negative slack: [join $failed {; }]."
}
