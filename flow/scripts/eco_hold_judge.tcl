# Judge hold on a database with one corner and one mode loaded
# eco_hold.tcl starts this script in a process of its own for each mode and
# corner. It reads JUDGE_ODB, the extracted parasitics JUDGE_SPEF over
# placement estimates (nets that the repair made have no extraction yet),
# and the mode's sign-off constraints, and writes JUDGE_OUT:
#   hold PIN SLACK     each hold endpoint with less than JUDGE_HOLD_LIMIT
#   setup PIN SLACK    each setup endpoint with less than JUDGE_SETUP_LIMIT
#   worst setup|hold SLACK
# Times are in ps. A missing line, file or corner stops the process with an
# error, and eco_hold.tcl then stops the stage.

source $::env(SCRIPTS_DIR)/util.tcl
set judge_corner $::env(JUDGE_CORNER)
set judge_mode $::env(JUDGE_MODE)

# One corner alone, so that a generated clock's latency is its own corner's
set ::env(CORNERS) $judge_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(JUDGE_ODB)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
read_spef $::env(JUDGE_SPEF)

# In shift, the clock gates pass the clock as in sign-off
if { $judge_mode eq "shift" } {
  source $::env(FLOW_SCRIPTS)/open_test_enables.tcl
  puts "Judge: [llength [open_test_enables]] clock gates' SE pins left open in $judge_mode"
}

# The mode's sign-off constraints count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc [format $::env(ECO_HOLD_SDC) $judge_mode]
set_propagated_clock [all_clocks]

set out [open $::env(JUDGE_OUT).part w]
foreach { side limit kind } [list min $::env(JUDGE_HOLD_LIMIT) hold max $::env(JUDGE_SETUP_LIMIT) setup] {
  set ends [find_timing_paths -path_delay $side -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_property $end endpoint]
    puts $out [list $kind [get_full_name $pin] [format %.2f [get_property $end slack]]]
  }
  puts $out [list worst $kind [string trim [sta::format_time [sta::worst_slack_cmd $side] 2]]]
}
close $out
file rename -force $::env(JUDGE_OUT).part $::env(JUDGE_OUT)
puts "JUDGE $judge_mode $judge_corner done"
