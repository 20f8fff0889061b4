# Threshold swaps on the routed top, with every wire kept
#
# The last misses after the hold stage's full route were a few ps of setup
# and a few pins over the slew limit (run release-6). The RVT and LVT cells
# of the platform share their footprint and pins, so a cell can change its
# threshold on the routed database without a new route, and the final stage
# then writes the new netlist and layout. This stage:
# - swaps each RVT cell on a setup path under ECO_VT_SETUP_MARGIN (ps) at
#   the slow corner to its LVT twin, for up to ECO_VT_ROUNDS rounds;
# - swaps the RVT driver of each net whose slew at a pin is over the
#   limit less ECO_VT_SLEW_MARGIN (%);
# - reports what it swapped and the slack before and after. Hold is
#   judged at sign-off; the swaps make only the setup paths' cells faster.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/eco_route.tcl

eco_extract $::env(RESULTS_DIR)/5_5_hold.odb 5_6_vt_before
eco_report "before the threshold swaps"

# The LVT twin of an RVT cell, or NULL
proc lvt_twin { inst } {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] } {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

set swapped 0
proc swap_to_lvt { inst why } {
  set twin [lvt_twin $inst]
  if { $twin eq "NULL" } {
    return 0
  }
  puts "ECO vt: [$inst getName] [[$inst getMaster] getName] to [$twin getName] ($why)"
  $inst swapMaster $twin
  incr ::swapped
  return 1
}

# Setup: every RVT cell on each path under the margin
for { set round 1 } { $round <= $::env(ECO_VT_ROUNDS) } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_VT_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
  set changed 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      # Clock gates stay as they are: their threshold sets a branch's latency
      if { [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      incr changed [swap_to_lvt $inst "setup at $endpoint"]
    }
  }
  puts "ECO vt round $round: [llength $paths] setup endpoints under the margin, $changed cells swapped"
  report_worst_slack -max -digits 1
  if { !$changed } {
    break
  }
}

# Slew: the RVT driver of each net over the limit less the margin
foreach { name slew } [eco_slew_over $::env(ECO_VT_SLEW_MARGIN)] {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { [llength $pin] != 1 } {
    puts "ECO vt: no pin $name; its slew ($slew ps) is left"
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    puts "ECO vt: $name ($slew ps) has no single cell driver; left"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  if { ![swap_to_lvt $inst "slew $slew ps at $name"] } {
    puts "ECO vt: the driver of $name ($slew ps) has no LVT twin; left"
  }
}

puts "ECO vt swapped $swapped cells"
eco_report "after the threshold swaps"
orfs_write_db $::env(RESULTS_DIR)/5_6_vt.odb
