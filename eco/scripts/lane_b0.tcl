# B0 patch on the routed lane

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/legalize.tcl
read_db $::env(B0_BASE)/6_final.odb
read_sdc $::env(B0_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Read the plan from the netlist comparison
set new_flops {}
set new_cells {}
set endpoints {}
set base_names [dict create]
proc plan_flop { name master qn peers } { lappend ::new_flops [list $name $master $qn $peers] }
proc plan_cell { name master pin output inputs } {
  lappend ::new_cells [list $name $master $pin $output $inputs]
}
proc plan_endpoint { instance pin source } { lappend ::endpoints [list $instance $pin $source] }
proc plan_base { name } { dict set ::base_names $name 1 }
source $::env(B0_PLAN)
puts "Plan: [llength $new_flops] new flops, [llength $new_cells] new gates, [llength $endpoints] endpoints"

set changed_nets [dict create]
proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::changed_nets [$net getName] $net
  }
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Step from an input buffer of a port to the net that it drives
proc token_net { token } {
  lassign $token kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 1 } {
        set buffer [[lindex $loads 0] getInst]
        if { [string match BUF* [[$buffer getMaster] getName]] && ![dict exists $::base_names [$buffer getName]] } {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    pin {
      set net [[[$::block findInst $name] findITerm $pin] getNet]
    }
  }
  if { $net eq "NULL" } {
    utl::error FLW 921 "No net in the database for $token"
  }
  return $net
}

# Note every instance's place, to count what moves
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# Take the fillers out, keeping their places
# The lane was routed before it was filled, and routed with its fillers in
# place the router reports spacing errors against them that no pass mends.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "Took [llength $fillers] fillers out"

# Open the global route for edits
global_route -start_incremental

# Create the new flops and the new gates with their output nets
set created {}
foreach flop $new_flops {
  lassign $flop name master qn
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block $qn]
  [$inst findITerm QN] connect $net
  touch $net
  lappend created $inst
}
foreach cell $new_cells {
  lassign $cell name master pin output
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  [$inst findITerm $pin] connect $net
  touch $net
  lappend created $inst
}

# Connect the new gates' inputs
foreach cell $new_cells {
  lassign $cell name master pin output inputs
  set inst [$block findInst $name]
  foreach { input token } $inputs {
    set net [token_net $token]
    [$inst findITerm $input] connect $net
    touch $net
  }
}

# Drive each changed register from its new cone
# A register whose input passes through hold buffers from the repairs keeps
# them, and the cone drives the first buffer instead.
set sweep {}
foreach endpoint $endpoints {
  lassign $endpoint name pin token
  set iterm [[$block findInst $name] findITerm $pin]
  while { [$iterm getNet] ne "NULL" } {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
      break
    }
    set buffer [$driver getInst]
    if { [dict exists $base_names [$buffer getName]] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
      break
    }
    set iterm [$buffer findITerm A]
  }
  set old_net [$iterm getNet]
  if { $old_net ne "NULL" } {
    touch $old_net
    $iterm disconnect
    set driver [driver_of $old_net]
    if { $driver ne "NULL" } {
      lappend sweep [$driver getInst]
    }
  }
  set net [token_net $token]
  $iterm connect $net
  touch $net
}

# Remove the gates left without a load
proc is_sweepable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" } {
    return 0
  }
  return [expr { ![regexp {^(SDF|DFF|ICG|TAP)} [$master getName]] }]
}

set removed {}
while { [llength $sweep] } {
  set inst [lindex $sweep end]
  set sweep [lrange $sweep 0 end-1]
  if { [lsearch -exact $removed [$inst getName]] >= 0 || ![is_sweepable $inst] } {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
        set dead 0
      }
    } else {
      lappend inputs $net
    }
  }
  if { !$dead } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal] } {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    touch $net
    set driver [driver_of $net]
    if { $driver ne "NULL" } {
      lappend sweep [$driver getInst]
    }
  }
}
puts "Removed [llength $removed] gates left without a load"

# Place each new cell at the mean place of its connections
# Cells that reach only other new cells, the new flops among them, take the
# places of those once they are placed. The core bounds them, not the fetch
# region: clamped to that, the gates on the group queue's count stood 33 um
# from its flops in run release-4, and their wire made the A0 path from the
# count to the lend response miss setup by 18.7 ps.
proc clamp { value low high } {
  return [expr { min(max($value, $low), $high) }]
}
set core [$block getCoreArea]
set places [dict create]
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [lsearch -exact $created $neighbour] < 0 } {
          lassign [$neighbour getLocation] x y
        } elseif { [dict exists $places [$neighbour getName]] } {
          lassign [dict get $places [$neighbour getName]] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count } {
      dict set places [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $created {
  if { [dict exists $places [$inst getName]] } {
    lassign [dict get $places [$inst getName]] x y
  } else {
    puts "No placed connection for [$inst getName], placed at the core's centre"
    set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
    set y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [clamp $x [$core xMin] [expr { [$core xMax] - $width }]] \
    [clamp $y [$core yMin] [expr { [$core yMax] - $height }]]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell held
legalize_only $created
foreach inst $created {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Group the new flops by unit
# Each unit's new flops share one clock leaf and go into one chain beside
# that unit, when every unit has an even number of them, so that no chain's
# inversion count changes. Otherwise all of them are taken as one unit.
set units [dict create]
foreach flop $new_flops {
  set name [lindex $flop 0]
  regsub {\.[^.]*$} [lindex [split $name {$}] 0] {} unit
  dict lappend units $unit $flop
}
dict for { unit flops } $units {
  if { [llength $flops] % 2 } {
    set units [dict create all $new_flops]
    break
  }
}

proc nearest { inst candidates } {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance -1
  foreach other $candidates {
    if { $other eq "NULL" } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Return the load of a net that carries its scan chain on: a scan input, a
# scan_out port, or a hold buffer ahead of either
# A buffer that drives other loads too is the flow's repair buffer on the
# flop's function, so the chain is cut behind it instead. Moving it moved
# the loads of u_fetch.u_group_build.row_valid_q[0] onto a new flop (run
# b0-2).
proc chain_hop { net } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [dict exists $::base_names [$inst getName]] \
        || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set hop [chain_hop $out]
    if { $hop eq "NULL" } {
      continue
    }
    if { [llength [$out getITerms]] + [llength [$out getBTerms]] == 2 } {
      return $iterm
    }
    return $hop
  }
  return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $created $inst] < 0 } {
    lappend scan_flops $inst
  }
}

dict for { unit flops } $units {
  set names [lmap flop $flops { lindex $flop 0 }]
  set first [$block findInst [lindex $names 0]]

  # Clock the unit from the leaf of the first flop's nearest peer
  set peers [lmap peer [lindex $flops 0 3] { $block findInst $peer }]
  set peer [nearest $first $peers]
  set clock [[$peer findITerm CLK] getNet]
  foreach name $names {
    [[$block findInst $name] findITerm CLK] connect $clock
  }
  touch $clock
  puts "Clocked [join $names {, }] from [$clock getName], the leaf of [$peer getName]"

  # Splice the unit after the nearest scan flop on the same leaf
  # The chain's hold buffers stay ahead of the flop that followed, because
  # the new flops share the previous flop's leaf and the buffers were sized
  # for the skew between the two.
  set previous [nearest $first [lmap inst $scan_flops {
    expr { [[$inst findITerm CLK] getNet] eq $clock ? $inst : "NULL" }
  }]]
  if { $previous eq "NULL" } {
    set previous [nearest $first $scan_flops]
  }
  set previous_net [[$previous findITerm QN] getNet]
  set hop [chain_hop $previous_net]
  if { $hop eq "NULL" } {
    utl::error FLW 923 "No scan input follows [$previous getName]"
  }
  $hop disconnect

  # Take the lightest scan enable net among the nearby flops, as its wires
  # are routed again
  set scan_enable [[$previous findITerm SE] getNet]
  lassign [$first getLocation] first_x first_y
  set nearby [lsort -integer -index 0 [lmap inst $scan_flops {
    lassign [$inst getLocation] x y
    list [expr { abs($x - $first_x) + abs($y - $first_y) }] $inst
  }]]
  foreach candidate [lrange $nearby 0 15] {
    set net [[[lindex $candidate 1] findITerm SE] getNet]
    if { [llength [$net getITerms]] < [llength [$scan_enable getITerms]] } {
      set scan_enable $net
    }
  }

  set scan_net $previous_net
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm SE] connect $scan_enable
    touch $scan_net
    set scan_net [[$inst findITerm QN] getNet]
  }
  $hop connect $scan_net
  touch $scan_net
  touch $scan_enable
  puts "Spliced [join $names {, }] into the chain after [$previous getName]"
}

# Size the patch's cells and buffer its nets on placement estimates
# Copied from the B0 netlist unsized, the patch's gates reached a clock
# gate's enable in the group queue 278.6 ps late (run release-4). Every cell
# of the base lane is held (do-not-touch) while the repair runs, so only the
# patch's own cells are sized and only new buffers are added; legalizing
# then moves only those.
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $created $inst] < 0 && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# No margin: the base lane's own paths are timed and left as they are
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
# No hold repair: on placement estimates it picked a base lane's scan path
# (-0.7 ps) and stopped on that held driver (RSZ-3009)
foreach inst $held {
  $inst setDoNotTouch 0
}
set created {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_places [$inst getName]] } {
    lappend created $inst
  }
}
legalize_only $created
foreach inst $created {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "B0 patch after sizing: [llength $created] new cells"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set boxes [lmap inst $created { $inst getBBox }]

# Route the nets of the new cells' neighbours again too
# Their vias were placed before the new cells stood beside them. Kept, they
# leave spacing errors at the new cells' pins that the first three passes of
# the incremental router do not rip up.
set margin [ord::microns_to_dbu 1.0]
foreach box $boxes {
  set x0 [expr { [$box xMin] - $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if { [$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] < 64 } {
        touch $net
      }
    }
  }
}

# Route the changed nets again, keeping every other wire
set rerouted 0
dict for { name net } $changed_nets {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0.rpt
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# Route the changed nets with every other wire kept, for a bounded number
# of passes
# On the lane of run release-3 the kept wires gave the router 1,472
# violations in its first pass and it stopped in its third on DRT-1231 (a
# pin without an access point, u_stage.group_q[68]/SE). Freeing the wires
# round each such pin stopped again twice, and routing every net from its
# old guide in the same session kept 1,333 spacing markers between the
# clock nets and the rails through 64 passes.
source $::env(FLOW_SCRIPTS)/drc_count.tcl
set report $::env(REPORTS_DIR)/b0_drc.rpt
file delete -force $report
set first_try [concat $arguments [list -droute_end_iter $::env(B0_DRT_KEPT_ITERATIONS)]]
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $report -verbose 1 {*}$first_try } message]
utl::teeStringEnd
set violations "a stop: $message"
if { !$failed } {
  set violations [drc_count $report]
}
puts "B0 route with the kept wires: $violations violations"

if { $violations ne "0" } {
  # Route the whole lane again in the route stage's own way
  source $::env(FLOW_SCRIPTS)/route_again.tcl
  set rerouted [route_all_again $::env(RESULTS_DIR)]
  set stream [open $::env(RESULTS_DIR)/b0_route.txt w]
  puts $stream "full $rerouted"
  close $stream
  exit
}

# Fill the gaps and hand the routed lane to the report step
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set stream [open $::env(RESULTS_DIR)/b0_route.txt w]
puts $stream "incremental $rerouted"
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
