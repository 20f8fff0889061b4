# B0 lane: count what the ECO changed against the base lane, then hand the
# filled database to the flow's final steps

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_sdc $::env(B0_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The base lane's cells, read into a database of their own
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(B0_BASE)/6_final.odb
set base [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Fillers are left out: the fill step places them anew around the new cells
set added {}
set resized {}
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $base $name] } {
    lappend added $name
    continue
  }
  dict set kept $name 1
  lassign [dict get $base $name] master location orient
  if { $master ne [[$inst getMaster] getName] } {
    lappend resized $name
  }
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $base] {
  if { ![dict exists $kept $name] } {
    lappend removed $name
  }
}

set stream [open $::env(RESULTS_DIR)/b0_route.txt]
lassign [gets $stream] route rerouted
close $stream

puts "B0 ECO report"
puts "  cells added    [llength $added]"
puts "  cells removed  [llength $removed]"
puts "  cells resized  [llength $resized]"
puts "  cells moved    [llength $moved]"
puts "  nets rerouted  $rerouted ($route route)"
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  if { [llength $names] } {
    puts "  $kind: [lrange $names 0 19][expr { [llength $names] > 20 ? " ..." : "" }]"
  }
}

# List every changed cell, for the frozen check's exceptions
set stream [open $::env(REPORTS_DIR)/b0_cells.rpt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $stream "$kind $name"
  }
}
close $stream
puts "  every cell in $::env(REPORTS_DIR)/b0_cells.rpt"

set changed [expr { [llength $added] + [llength $moved] }]
if { $changed > 400 } {
  utl::error FLW 924 "The ECO adds or moves $changed cells, over 400"
}

# Write the patched database before extraction
# Extraction rewrites the wires that it reads and drops the router's patch
# shapes.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report slack on the patched database's parasitics
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/b0_eco.spef
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
