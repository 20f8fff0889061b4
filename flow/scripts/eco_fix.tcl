# Last hold repair on the routed top, with every other wire kept
#
# The hold stage (eco_hold.tcl) judges hold on the routes from before it and
# then routes the whole top again, which moves hold. In run release-12 that
# route took up to 17 ps from paths that the stage had left 16 ps over at
# the fast corner, and sign-off then read 13 endpoints under by less than
# 1 ps (s_axis_tdata[3] into u_stream_in.beat_data_q[3], -0.94 ps in mode
# shift). This stage, 5_7_fix, reads the threshold-swap stage's database and
# its own extraction, runs the same judges (one process for each mode and
# corner, eco_hold_judge.tcl), puts a delay cell before each hold endpoint
# under ECO_FIX_HOLD_MARGIN (ps, per corner), judges again, up to
# ECO_FIX_ROUNDS rounds, and routes only the changed nets and their
# neighbours' (eco_route in eco_route.tcl, ECO_ROUTE_ALL = 0). The judges
# then run on the extraction of the result, for the log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_vt.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/eco_route.tcl
source $::env(FLOW_SCRIPTS)/legalize.tcl

set ::stage 5_7_fix
set stage $::stage
eco_extract $::env(RESULTS_DIR)/5_6_vt.odb ${stage}_before
set before_spef $::env(RESULTS_DIR)/${stage}_before.spef
eco_report "before the last hold repair"

# The judges and the delay cells, with this stage's margin
set ::env(ECO_HOLD_MARGIN) $::env(ECO_FIX_HOLD_MARGIN)
source $::env(FLOW_SCRIPTS)/eco_judge.tcl

# Note the database before any change, for the route
set pins_before [eco_pins]
set masters [eco_masters]
remove_fillers
global_route -start_incremental

for { set round 1 } { $round <= $::env(ECO_FIX_ROUNDS) } { incr round } {
  set odb $::env(OBJECTS_DIR)/${stage}_round_$round.odb
  orfs_write_db $odb
  set found [judge $odb $before_spef $round]
  set new_cells [place_hold_cells $found eco_fix]
  if { ![llength $new_cells] } {
    break
  }
  legalize_only $new_cells
}
puts "ECO fix stage put $::inserted delay cells before hold endpoints and left [llength $::skipped]"

set multi [eco_multi_driven $block]
if { [llength $multi] } {
  utl::error FLW 980 "[llength $multi] nets have more than one driver after the last hold repair, such as [lindex $multi 0]."
}

# Route the changed nets with every other wire kept
set ::env(ECO_ROUTE_ALL) 0
set ::env(ECO_DRT_KEPT_ITERATIONS) $::env(ECO_FIX_DRT_ITERATIONS)
set ::env(ECO_DRT_ACCESS_RETRIES) $::env(ECO_FIX_ACCESS_RETRIES)
eco_route $stage $pins_before $masters

# Judge the routed result on its extraction, for the log
judge $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/${stage}_after.spef routed
