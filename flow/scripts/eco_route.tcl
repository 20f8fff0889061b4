# Shared procedures of the repair stages on a routed database
# The routed repair (eco.tcl) and the per-corner hold repair (eco_hold.tcl)
# source this file inside the flow's run script.

# Extract a database file in a second process
# Extraction rewrites every wire of the database that it reads. It reorders
# the paths and drops the router's patch shapes, all 36,437 of them on the
# merger. Routed again in that session, the kept wires gave the detailed
# router 302,349 violations in the first quarter of its first pass. Read in
# another process, the wires that this session routes and writes stay whole.
proc eco_extract { odb name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  file delete -force $spef
  puts "ECO extracts $odb"
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] "\n"]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    << $commands >@ stdout 2>@ stderr

  # Annotate every corner
  # Read once, the parasitics reach only the first corner, and fast-corner
  # hold then reads a few ps away from the sign-off figure.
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

# Pins whose slew is over the constraints' limit (ECO_HOLD_MAX_SLEW, ps)
# less margin percent, as a list of name and slew (ps)
proc eco_slew_over { margin } {
  set limit [expr { $::env(ECO_HOLD_MAX_SLEW) * (1 - $margin / 100.0) }]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $::env(ECO_HOLD_MAX_SLEW) [current_design]
  set over {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack] } {
      lappend over $name $slew
    }
  }
  return $over
}

# Note each net's pins and each cell's master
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

proc eco_pins { } {
  set pins_before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  return $pins_before
}

proc eco_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The pin of the last DRT-1231 stop, as a list of cell and pin name
# text is what the session captured; where it holds no pin name, the run's
# log (LOG_DIR/RUN_LOG_NAME_STEM.log, written by the flow's run target) is
# read, after a second for tee to write it. An empty list where neither
# names one.
proc eco_access_pin { text } {
  set pattern {Pin (\S+)/(\S+) does not have access point}
  if { [regexp $pattern $text -> name pin] } {
    return [list $name $pin]
  }
  if { ![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)] } {
    return {}
  }
  set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  after 1000
  if { ![file readable $path] } {
    return {}
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  for { set i [expr { [llength $lines] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { [regexp $pattern [lindex $lines $i] -> name pin] } {
      return [list $name $pin]
    }
  }
  return {}
}

# Remove the wires of the signal nets of every cell within margin (dbu) of
# inst, and return how many were removed
proc eco_free_around { inst margin } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set freed 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if { [$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin
         || [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
           && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  return $freed
}

# Legalize, route and write the repaired database
# stage names the files (RESULTS_DIR/stage.odb, its report and parasitics);
# pins_before and masters come from eco_pins and eco_masters, read before
# global_route -start_incremental. Where ECO_ROUTE_ALL is 1, or the kept
# wires fail, the whole block is handed to the flow's route steps in
# ECO_ROUTE_RESULTS and the process ends.
proc eco_route { stage pins_before masters } {
  set block [ord::get_db_block]
  # Legalize the new and resized cells around the others
  source $::env(FLOW_SCRIPTS)/legalize.tcl
  set changed_cells {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      lappend changed_cells $inst
      incr added
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend changed_cells $inst
    }
  }
  legalize_only $changed_cells
  puts "ECO added $added cells and resized [expr { [llength $changed_cells] - $added }]"

  # Find the nets whose pins changed
  set reroute [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
      dict set reroute $name $net
    }
  }
  puts "ECO changed the pins of [dict size $reroute] nets"

  # Add the nets of the cells beside each new or resized cell
  # The detailed router chooses pin access again for each row of abutting
  # cells, and a kept wire can then end on a pin without an access point
  # (DRT-1231). Clock nets keep their wires: routed again under their
  # double-spacing rule, the lane's were left with 275 spacing markers against
  # the M1 and M2 rails after every pass (run release-3).
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set reach [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $changed_cells {
    set box [$inst getBBox]
    set xmin [expr { [$box xMin] - $reach }]
    set xmax [expr { [$box xMax] + $reach }]
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell other_xmin other_xmax other
      if { $other_xmax < $xmin || $other_xmin > $xmax } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
          dict set reroute [$net getName] $net
        }
      }
    }
  }
  set changed_nets [dict values $reroute]
  puts "ECO routes [llength $changed_nets] nets again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}.rpt

  # Remove the changed nets' wires
  # The detailed router keeps every net that still has wires through its first
  # three passes and routes only the others from their guides.
  foreach net $changed_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }

  source $::env(FLOW_SCRIPTS)/drc_count.tcl

  # Route the whole block again where a pass with the kept wires costs as much
  # On the top a first pass with the other wires kept took 20 minutes and left
  # 1,309 violations, where the flow's route step routes every net in 36.
  if { [llength $changed_nets] && [env_var_equals ECO_ROUTE_ALL 1] } {
    puts "ECO routes every net again, as ECO_ROUTE_ALL asks"
    source $::env(FLOW_SCRIPTS)/route_again.tcl
    route_all_again $::env(ECO_ROUTE_RESULTS)
    exit
  }

  # Route the changed nets and repair antennas as the route stage does
  if { [llength $changed_nets] } {
    set report $::env(REPORTS_DIR)/${stage}_drc.rpt
    file delete -force $report
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend arguments -output_drc $report -verbose 1
    set start [clock seconds]
    # Give the kept wires a bounded number of passes: on the merger of run
    # release-2 they reached 0 violations in five, while on the lane they
    # stayed at 484 through every pass before the full route below began.
    set first_try $arguments
    if { ![env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
      lappend first_try -droute_end_iter $::env(ECO_DRT_KEPT_ITERATIONS)
    }

    # Free a pin that the router finds without access, and route again
    # A kept wire can end on a pin whose access point the router no longer
    # offers (DRT-1231, on a scan flop's SE pin in a row beside the lane's
    # new cells, run release-3). The nets of the cells around that pin lose
    # their wires.
    set margin [ord::microns_to_dbu 1.0]
    set attempt 0
    while { 1 } {
      utl::teeStringBegin
      set failed [catch { detailed_route {*}$first_try } message]
      set route_log [utl::teeStringEnd]
      if { !$failed } {
        set violations [drc_count $report]
        break
      }
      puts "ECO detailed route stopped: $message"
      set violations "a stop"
      # The router's message can miss the captured log and the error text
      # (run release-12's 5_7_fix: the text was only "DRT-1231"), so the
      # run's own log is read as well
      if { $attempt >= $::env(ECO_DRT_ACCESS_RETRIES) } {
        break
      }
      set found [eco_access_pin "$route_log\n$message"]
      if { ![llength $found] } {
        puts "ECO found no pin name for the stop"
        break
      }
      lassign $found name pin
      incr attempt
      # The log names the cell as the database does, with its escapes
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if { $inst eq "NULL" } {
        puts "ECO found no cell $name"
        break
      }
      set freed [eco_free_around $inst $margin]
      puts "ECO routes again without the wires of $freed nets around [$inst getName]/$pin"
      file delete -force $report
    }

    # Route the block again in the route stage's own way if the kept wires
    # failed: the make rule then runs the flow's detailed route and fill steps
    # on it and takes their result as this stage's
    if { $violations ne "0" } {
      # A stage may forbid this, as the top's last hold stage does: a whole
      # route moves hold by more than that stage repairs
      if { [env_var_equals ECO_ROUTE_FALLBACK 0] } {
        utl::error FLW 981 "The detailed route with the other wires kept ended with $violations, and ECO_ROUTE_FALLBACK = 0 forbids a route of every net."
      }
      puts "ECO routes every net again after $violations"
      source $::env(FLOW_SCRIPTS)/route_again.tcl
      route_all_again $::env(ECO_ROUTE_RESULTS)
      exit
    }

    set iterations 0
    while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      detailed_route {*}$arguments
      incr iterations
    }
    puts "ECO detailed route took [expr { [clock seconds] - $start }] s"

    set violations [drc_count $report]
    puts "ECO detailed route left $violations violations"
    if { $violations } {
      utl::error FLW 963 "The timing repair's detailed route left $violations violations."
    }
  }
  if { [check_antennas] } {
    utl::error FLW 964 "The timing repair left antenna violations."
  }
  if { ![design_is_routed] } {
    utl::error FLW 960 "The timing repair left unrouted nets."
  }

  # Fill again and connect the new cells' supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/${stage}.odb

  eco_extract $::env(RESULTS_DIR)/${stage}.odb ${stage}_after
  eco_report "after repair"
}
