# Last hold repair on the routed top, with every other wire kept
#
# The hold stage (eco_hold.tcl) judges hold on the routes from before it and
# then routes the whole top again, which moves hold. In run release-12 that
# route took up to 17 ps from paths that the stage had left 16 ps over at
# the fast corner, and sign-off then read 13 endpoints under by less than
# 1 ps (s_axis_tdata[3] into u_stream_in.beat_data_q[3], -0.94 ps in mode
# shift). This stage, 5_7_fix, reads the threshold-swap stage's database and
# its own extraction, runs the same judges (one process for each mode and
# corner, eco_hold_judge.tcl) and the flat timing sessions of the own checks
# as judges too, puts a delay cell before each hold endpoint
# under ECO_FIX_HOLD_MARGIN (ps, per corner), judges again, up to
# ECO_FIX_ROUNDS rounds, and routes only the changed nets and their
# neighbours' and those of every cell near a new one (eco_route in
# eco_route.tcl, ECO_ROUTE_ALL = 0); where that route fails it stops rather
# than route the whole block (ECO_ROUTE_FALLBACK = 0). The judges then run
# on the extraction of the result, for the log.
#
# The same script runs again as 5_8_fix on 5_7_fix's routed result
# (ECO_FIX_FROM and ECO_FIX_STAGE name the input and the stage): in run
# release-12 the route of 5_7_fix's 229 cells left one endpoint 0.17 ps
# under in flat timing, which the judges had seen at 2 ps or more on
# placement estimates of the new nets.

source $::env(SCRIPTS_DIR)/load.tcl
set from 5_6_vt
if { [env_var_exists_and_non_empty ECO_FIX_FROM] } {
  set from $::env(ECO_FIX_FROM)
}
load_design $from.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/eco_route.tcl
source $::env(FLOW_SCRIPTS)/legalize.tcl

set ::stage 5_7_fix
if { [env_var_exists_and_non_empty ECO_FIX_STAGE] } {
  set ::stage $::env(ECO_FIX_STAGE)
}
set stage $::stage
eco_extract $::env(RESULTS_DIR)/$from.odb ${stage}_before
set before_spef $::env(RESULTS_DIR)/${stage}_before.spef
eco_report "before the last hold repair"

# The judges and the delay cells, with this stage's margin
# ECO_FIX_FLAT_JUDGE = 1 adds the own checks' flat timing sessions to the
# judges (eco_judge.tcl): on run release-12's third top they read hold
# 9 ps worse at the fast corner than sign-off did, on the same paths, since
# their port budgets count from the mean arrival at every register of the
# tile.
set ::env(ECO_HOLD_MARGIN) $::env(ECO_FIX_HOLD_MARGIN)
set ::env(ECO_FLAT_JUDGE) $::env(ECO_FIX_FLAT_JUDGE)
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

# Free the wires around each new cell
# With only the new cells' row neighbours freed (eco_route), the router
# stopped in its third pass on a kept wire at a scan flop's SE pin beside a
# new cell (DRT-1231, run release-12), and each stop costs the passes
# before it. So the signal nets of every cell within ECO_FIX_FREE_ROWS rows
# and ECO_FIX_FREE_REACH um of a new cell lose their wires, and the router
# routes them from their guides.
set new_boxes {}
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    lappend new_boxes [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_y [expr { $::env(ECO_FIX_FREE_ROWS) * $row_height }]
set reach_x [ord::microns_to_dbu $::env(ECO_FIX_FREE_REACH)]
set freed [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_boxes {
    if { [$box xMax] < [$new xMin] - $reach_x || [$box xMin] > [$new xMax] + $reach_x
         || [$box yMax] < [$new yMin] - $reach_y || [$box yMin] > [$new yMax] + $reach_y } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
           && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        dict set freed [$net getName] 1
      }
    }
    break
  }
}
puts "ECO fix stage freed the wires of [dict size $freed] nets around [llength $new_boxes] new cells"

# Free the cells where this stage's route stopped before
# Both routes of run release-12 stopped on DRT-1231 at the same kept SE pin,
# 60 um from the nearest new cell, after two passes (25 minutes). The cells
# that ECO_FIX_FREE_CELLS matches (glob patterns) lose the wires of their
# and their neighbours' signal nets, as the route's retry would do.
if { [env_var_exists_and_non_empty ECO_FIX_FREE_CELLS] } {
  foreach pattern $::env(ECO_FIX_FREE_CELLS) {
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] } {
        incr matched
        set count [eco_free_around $inst [ord::microns_to_dbu 1.0]]
        puts "ECO fix stage freed the wires of $count nets around [$inst getName]"
      }
    }
    if { !$matched } {
      utl::warn FLW 982 "ECO_FIX_FREE_CELLS: no cell matches $pattern."
    }
  }
}

# Route the changed nets with every other wire kept, and never the whole
# block, whose route would move hold again
set ::env(ECO_ROUTE_ALL) 0
set ::env(ECO_ROUTE_FALLBACK) 0
set ::env(ECO_DRT_KEPT_ITERATIONS) $::env(ECO_FIX_DRT_ITERATIONS)
set ::env(ECO_DRT_ACCESS_RETRIES) $::env(ECO_FIX_ACCESS_RETRIES)
eco_route $stage $pins_before $masters

# Judge the routed result on its extraction, for the log
judge $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/${stage}_after.spef routed
