# Clock tree completion and timing repair

source $::env(FLOW_SCRIPTS)/cts_util.tcl
set block [ord::get_db_block]

# Hang each memory on a leaf of its own clock's register tree
# The memory gets a copy of the buffer that drives the leaf nearest to it, fed
# from the same net and placed at the memory. Hung on the leaf net itself, the
# memories' 25 fF clock pins slowed that leaf's flops by up to 120 ps.
set count 0
foreach inst [cts_memories] {
  set groups [dict create]
  foreach iterm [cts_clock_iterms $inst] {
    set property [odb::dbStringProperty_find $inst clock_net_[[$iterm getMTerm] getName]]
    if { $property ne "NULL" } {
      dict lappend groups [$property getValue] $iterm
      odb::dbProperty_destroy $property
    }
  }
  dict for {net_name iterms} $groups {
    set root [$block findNet $net_name]
    if { $root eq "NULL" } {
      utl::error FLW 950 "[$inst getName] was clocked by $net_name, which is gone."
    }
    set pin_x 0
    set pin_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [cts_pin_xy $iterm] x y
      set pin_x [expr { $pin_x + $x / [llength $iterms] }]
      set pin_y [expr { $pin_y + $y / [llength $iterms] }]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }

    # Find the leaf whose driver is nearest
    set nearest ""
    foreach leaf [cts_leaf_nets $root] {
      lassign [cts_pin_xy [$leaf getFirstOutput]] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $leaf
        set best $distance
      }
    }

    # Connect to the root net where the clock drives no register, or to the
    # leaf where no buffer drives it
    if { $nearest eq "" } {
      utl::warn FLW 951 "$net_name drives no register, so [$inst getName] goes back on it."
      set target $root
    } else {
      set target $nearest
    }
    set driver [cts_driver $target]
    if { $target eq $root || [lindex $driver 0] ne "pin"
         || ![cts_is_repeater [[lindex $driver 1] getInst]] } {
      foreach iterm $iterms {
        $iterm connect $target
      }
      puts "Connected [join $pins { }] to [$target getName]"
      incr count [llength $pins]
      continue
    }

    # Copy the leaf's buffer beside the memory
    set leaf_buffer [[lindex $driver 1] getInst]
    set input [cts_clock_input $leaf_buffer]
    set feed [$input getNet]
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_[$inst getName]]
    set memory_net [odb::dbNet_create $block clknet_[$inst getName]]
    $memory_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect $feed
    [$copy findITerm [[[$leaf_buffer getFirstOutput] getMTerm] getName]] connect $memory_net
    foreach iterm $iterms {
      $iterm connect $memory_net
    }
    $copy setLocation [expr { round($pin_x) }] [expr { round($pin_y) }]
    $copy setPlacementStatus PLACED
    puts [format "Connected %s to %s, a copy of %s (leaf %s, %.1f um away) on %s" \
      [join $pins { }] [$memory_net getName] [$leaf_buffer getName] [$nearest getName] \
      [ord::dbu_to_microns $best] [$feed getName]]
    incr count [llength $pins]
  }
}
puts "Connected $count memory clock pins"

# Shorten the delay chains that overshoot
# The tree builder's latency balancer padded some branches past the others
# (the merger's ungated registers came 60 ps after the gated ones' mean). A
# chain of its delay buffers loses buffers while the registers below it stay
# later than the mean of all registers by more than one buffer's delay.
# Measure latencies as sign-off does
source /opt/signoff/sdc.tcl
proc is_delay_buffer { inst } {
  return [string match delaybuf_* [$inst getName]]
}

set heads {}
foreach inst [$block getInsts] {
  if { ![is_delay_buffer $inst] } {
    continue
  }
  set feed [[cts_clock_input $inst] getNet]
  set driver [cts_driver $feed]
  if { [lindex $driver 0] eq "pin" && [is_delay_buffer [[lindex $driver 1] getInst]]
       && [llength [$feed getITerms]] == 2 } {
    continue
  }
  lassign [cts_trace [cts_clock_input $inst]] source gates repeaters inverted chain
  lappend heads [list [llength $chain] $inst]
}
estimate_parasitics -placement
set removed 0
foreach head [lsort -integer -index 0 $heads] {
  set chain [list [lindex $head 1]]
  while { 1 } {
    set net [[[lindex $chain end] getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  set below [cts_registers_below $net]
  set count 0
  while { [llength $chain] } {
    sta::worst_slack_cmd max
    set mean [cts_mean_latency $below]
    set chain_end [cts_pin_arrival [[lindex $chain end] getFirstOutput]]
    set chain_start [cts_pin_arrival [cts_clock_input [lindex $chain 0]]]
    if { $mean eq "" || $chain_end eq "" || $chain_start eq "" } {
      break
    }
    set late [expr { $mean - [cts_clock_mean] }]
    set step [expr { ($chain_end - $chain_start) / [llength $chain] }]
    if { $late < $step / 2 } {
      break
    }
    cts_remove_buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
    incr count
  }
  if { $count } {
    incr removed $count
    sta::worst_slack_cmd max
    puts [format "Removed %d delay buffers ahead of %d registers, now %.1f ps after the mean" \
      $count [llength $below] [expr { ([cts_mean_latency $below] - [cts_clock_mean]) * 1e12 }]]
  }
}
puts "Removed $removed delay buffers"

set buffer_master [lindex [env_var_or_empty CTS_BUF_LIST] 0]
if { $buffer_master eq "" } {
  set buffer_master BUFx12_ASAP7_75t_R
}

# Give the partitions a trunk of their own and line it up with the top
# The trunk is built here from the clock pin, because the tree builder would
# take the insertion from views written with ideal clocks (2.6 to 3.1 ns).
# Delay stages then hold back the top's registers or single partitions until
# each partition's pin arrival plus its insertion meets the top's registers'
# mean at the balancing corner.
set trunks [dict create]
foreach inst [cts_partitions] {
  foreach iterm [cts_clock_iterms $inst] {
    set property [odb::dbStringProperty_find $inst clock_net_[[$iterm getMTerm] getName]]
    if { $property ne "NULL" } {
      dict lappend trunks [$property getValue] $iterm
      odb::dbProperty_destroy $property
    }
  }
}
dict for {net_name pins} $trunks {
  set root [$block findNet $net_name]
  lassign [cts_driver $root] kind driver
  if { $kind eq "port" } {
    set box [[lindex [[$block findBTerm $driver] getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } else {
    lassign [cts_pin_xy $driver] x y
  }
  set top_loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend top_loads $iterm
    }
  }

  # Build the trunk: a buffer at the clock pin drives one buffer beside each
  # partition's clock pin, and repair_clock_nets buffers the long wires
  # before the branches are balanced
  set trunk_buffer [cts_insert_stage $root {} $buffer_master clkbuf_trunk $x $y]
  set trunk_net [[$trunk_buffer getFirstOutput] getNet]
  foreach iterm $pins {
    $iterm connect $trunk_net
    lassign [cts_pin_xy $iterm] pin_x pin_y
    cts_insert_stage $trunk_net [list $iterm] $buffer_master clkbuf_partition $pin_x $pin_y
  }
  dict set trunks $net_name [list $x $y $top_loads $pins]
}
if { [dict size $trunks] } {
  estimate_parasitics -placement
  repair_clock_nets
}

# Clock the root gate's enable register from the ungated net beside it
set root [cts_root_gate]
if { [llength $root] } {
  set enable_register [lindex [lindex $root 1] end]
  set clock_pin [lindex [cts_clock_iterms $enable_register] 0]
  set property [odb::dbStringProperty_find $enable_register \
    clock_net_[[$clock_pin getMTerm] getName]]
  if { $property ne "NULL" } {
    set net [$block findNet [$property getValue]]
    odb::dbProperty_destroy $property
    lassign [cts_pin_xy $clock_pin] x y
    set stage [cts_insert_stage $net [list $clock_pin] $buffer_master clkbuf_region_enable $x $y]
    puts "Clocked [$enable_register getName] from [$net getName] through [$stage getName]"
  }
}

# Feed far clock gates from a buffer beside them
# A gate's enable setup time grows with the slew at its clock pin. After the
# wire repair, five of the top's output buffer gates hung 105 um from their
# driver, at 173 ps of clock slew and 95 ps of enable setup (run release-7,
# after the tree). Gates on one net share a buffer within each square of
# that distance.
if { [env_var_exists_and_non_empty CTS_GATE_FEED_DISTANCE] } {
  set limit [ord::microns_to_dbu $::env(CTS_GATE_FEED_DISTANCE)]
  set far [dict create]
  foreach cell [get_cells *] {
    if { ![get_property $cell is_clock_gate] } {
      continue
    }
    set clock [cts_clock_input [sta::sta_to_db_inst $cell]]
    set net [$clock getNet]
    lassign [cts_driver $net] kind driver
    if { $kind ne "pin" } {
      continue
    }
    lassign [cts_pin_xy $driver] driver_x driver_y
    lassign [cts_pin_xy $clock] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $limit } {
      dict lappend far [list [$net getName] [expr { int($x / $limit) }] [expr { int($y / $limit) }]] $clock
    }
  }
  dict for {key clocks} $far {
    set sum_x 0.0
    set sum_y 0.0
    set names {}
    foreach clock $clocks {
      lassign [cts_pin_xy $clock] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend names [[$clock getInst] getName]
    }
    set net [$block findNet [lindex $key 0]]
    set feed [cts_insert_stage $net $clocks $buffer_master clkbuf_gate_feed \
      [expr { $sum_x / [llength $clocks] }] [expr { $sum_y / [llength $clocks] }]]
    puts "Fed clock gates [join $names { }] on [$net getName] through [$feed getName]"
  }
}

# Hold back the gated branches and regions that come early
# The balancer also left some gated branches early (at the top, three came
# 70 ps ahead of the mean). Each pass measures every register and puts delay
# stages ahead of the outermost early gates' and region buffers' clock inputs.
set padded [cts_pad_early_branches [cts_branch_roots] $buffer_master {estimate_parasitics -placement}]
puts "Added $padded delay stages ahead of early clock gates and regions"

# Delay the top's registers or single partitions, a stage at a time
dict for {net_name trunk} $trunks {
  lassign $trunk x y top_loads pins
  set stages [cts_line_up_partitions [$block findNet $net_name] $x $y $top_loads $pins \
    $buffer_master {estimate_parasitics -placement}]
  puts "Added $stages rounds of delay stages on $net_name"
}

# Read the constraints again with the tree in place
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load again after the tree
# Legalizing around the tree's buffers moves cells after the placement's
# repair, and the top's last run ended with 16 pins over the slew limit.
if { [env_var_equals CTS_REPAIR_DESIGN 1] } {
  repair_design_helper

  # Buffer long wires too, which the slew estimate on placement can pass
  # The divider's reset reached it over a 65 fF wire, which the global routes
  # gave 616 ps (run top-1).
  if { [env_var_exists_and_non_empty CTS_MAX_WIRE_LENGTH] } {
    repair_design -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
  }
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup, then hold, legalize and connect the new cells' supplies
repair_timing_helper -setup

# Free the delay cells that CTS_HOLD_CELLS names for the hold repair
# DONT_USE bars every *xp* cell, the HB delay cells with them. Without them
# the merger's hold repair stopped at the resizer's buffer limit (RSZ-0060)
# with 6.7% more area; with HB1xp67 to HB4xp67 it finished at 3.9%.
if { [env_var_exists_and_non_empty CTS_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
repair_timing_helper -hold

# Legalize, then repair setup again where the hold buffers took it
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
