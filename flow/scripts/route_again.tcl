# Hand a block to the flow's own route steps
# Routed again in the session that edited it, the lane kept 427 to 1,333
# spacing markers between its clock wires and the rails through every pass
# (run release-3), where the route stage had taken it to none. So the edited
# block is routed globally again, every net, clock nets included, and
# written as the global route of a work folder of its own; the flow's
# detailed route and fill steps then take it in a process of their own.
# Placement, the clock tree's cells and the pins stay as they are.
proc route_all_again { results } {
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr nets
    }
  }
  source_step_tcl PRE GLOBAL_ROUTE
  set access {}
  append_env_var access dbProcessNode -db_process_node 1
  append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access
  file mkdir $results
  global_route -congestion_report_file $results/congestion_again.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  orfs_write_db $results/5_1_grt.odb
  puts "Wrote $results/5_1_grt.odb: all $nets nets to be routed again by the flow's route step"
  return $nets
}
