# B0 lane views, one corner a session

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
set views $::env(B0_VIEWS)
file mkdir $views
set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $model.tmp
set input [open $model.tmp]
set output [open $model w]
puts $output "/* Written by eco/scripts/lane_b0_abstract.tcl, $corner corner, $origin */"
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
