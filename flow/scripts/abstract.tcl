# Partition views for the top, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl

# Read one corner only
# With several corners loaded, every view takes the slow corner's clock to
# output, which would hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Time with the flow's constraints, which set no driving cell
# write_timing_model would count a driving cell into every arc.
read_sdc constraints/$::env(DESIGN_NAME).flow.sdc
set_clock_latency -source 0 [all_clocks]

# Annotate the routed parasitics with the built tree, or estimate them
set source [file tail $::env(ABSTRACT_ODB)]
if { [env_var_exists_and_non_empty ABSTRACT_SPEF] } {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
  set origin "routed partition $source with extracted parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set origin "estimate from the placed partition $source with ideal clocks"
}

# Write the timing view with its origin
# ABSTRACT_VIEWS names another folder, as for the B0 lane
set views build/$::env(DESIGN_NAME)/abstract
if { [env_var_exists_and_non_empty ABSTRACT_VIEWS] } {
  set views $::env(ABSTRACT_VIEWS)
}
file mkdir $views
set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $model.tmp

# Measure the arcs again with the derates, and put them into the view
# The fast view serves hold, so its outputs take their earliest arrival; the
# others serve setup. The top derates every arc of the view again, by the
# factors of its own constraints, which the output arcs allow for.
source $::env(FLOW_SCRIPTS)/view_arcs.tcl
set role [expr { $corner eq "fast" ? "hold" : "setup" }]
set reader_derate [dict create hold 0.95 setup 1.05]
set top_sdc [open constraints/spmm_tile.sdc]
set top_text [read $top_sdc]
close $top_sdc
foreach {edge factor} [list early [dict get $reader_derate hold] \
  late [dict get $reader_derate setup]] {
  foreach kind {cell_delay net_delay} {
    if { ![string match "*set_timing_derate -$edge $factor -$kind\n*" $top_text] } {
      error "constraints/spmm_tile.sdc does not derate -$kind by $factor ($edge)"
    }
  }
}
set clock [get_full_name [lindex [all_clocks] 0]]
set summary [view_arcs_apply $model.tmp $model.arcs $clock $role \
  [dict get $reader_derate $role]]
puts "view_arcs: $corner view for $role: $summary"
file delete $model.tmp
file rename $model.arcs $model.tmp
set input [open $model.tmp]
set output [open $model w]
puts $output "/* Written by flow/scripts/abstract.tcl, $corner corner, $origin,\
  arcs derated for $role (flow/scripts/view_arcs.tcl) */"
puts -nonewline $output [read $input]
close $input
close $output
file delete $model.tmp
puts "Wrote $model"

# Write the abstract once, from the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "Wrote $views/$::env(DESIGN_NAME).lef"
}
