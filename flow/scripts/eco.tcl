# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Extract the routed wires and annotate every corner with them
# Read once, the parasitics reach only the first corner, and fast-corner
# hold then reads a few ps away from the sign-off figure.
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report { stage } {
  puts "ECO slack $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

eco_extract 5_4_eco_before
eco_report "before repair"

# Note each net's pins, to find the nets that the repair changes
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [lrange [$iterm getAvgXY] 1 2]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Open the global route for edits
remove_fillers
global_route -start_incremental

# Repair slew, setup and hold on the extracted parasitics
# Nets that repair_design or repair_timing create have no parasitics until
# the next extraction (EST-0027), so those few are timed without wire.
if { [env_var_exists_and_non_empty CTS_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells around the others
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif { ![$inst isFixed] } {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO legalized $changed new or resized cells"

# Find the nets whose pins changed
set changed_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    incr changed_nets
  }
}
puts "ECO changed the pins of $changed_nets nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Remove every signal wire and route the block again from its guides
# Read back from the routed database, the kept wires gave the detailed router
# about 300,000 violations within a third of its first pass, both with the
# guides of every net kept (274,308 on the lane, run eco-0) and with only the
# changed nets' guides (302,349 on the merger, run closure-2). Routed again
# from the guides, the lane's first pass ran like the route stage's.
if { $changed_nets } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route and repair antennas as the route stage does
# A repair that changed nothing keeps the routed wires.
if { $changed_nets } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  detailed_route {*}$arguments

  set iterations 0
  while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$arguments
    incr iterations
  }
}
if { ![design_is_routed] } {
  utl::error FLW 960 "The timing repair left unrouted nets."
}

# Fill again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract 5_4_eco_after
eco_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
