# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Report slack on the routed database's own parasitics
proc eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

eco_extract 5_4_eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Take the fillers out and open the global route for edits
remove_fillers
global_route -start_incremental

# Note each cell's master, so that only new and resized cells move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold on the extracted parasitics
if { [env_var_exists_and_non_empty CTS_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
repair_design -verbose
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells around the others
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif { ![$inst isFixed] } {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO legalized [llength $changed] new or resized cells"

# Route every signal net again from the new global route
# The detailed router takes each net that has a guide as new and reroutes it
# over any wires that it already has: kept, the old wires gave 274,308
# violations in its first pass on the lane.
set count 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "ECO routes $count nets again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$arguments

# Repair antennas as the route stage does
set iterations 0
while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$arguments
  incr iterations
}

# Fill again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report slack after the repair on fresh parasitics
eco_extract 5_4_eco_after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
