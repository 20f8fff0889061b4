# Clock tree completion and timing repair

source $::env(FLOW_SCRIPTS)/cts_util.tcl
set block [ord::get_db_block]

# Clock the root gate's enable register from the ungated root buffer
# At the top the divider register is the only ungated sink at the clock pin,
# and the tree builder hung it on a leaf that ran 140 um north (438 ps of
# slew). The root buffer beside it launches the enable early, as the gate's
# early clock wants, and the register's own paths have the cycle to spare.
if { [env_var_equals CTS_ENABLE_ON_ROOT 1] } {
  lassign [cts_root_gate] root_gate enable_cells
  set enable_register [lindex $enable_cells end]
  set property [odb::dbStringProperty_find $root_gate ungated_buffer]
  if { $property eq "NULL" } {
    utl::error FLW 949 "The clock hook left no ungated buffer beside [$root_gate getName]."
  }
  set ungated_buffer [$block findInst [$property getValue]]
  set ungated_net [[$ungated_buffer getFirstOutput] getNet]
  set clock_pin [lindex [cts_clock_iterms $enable_register] 0]
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $ungated_net
  puts "Moved [$enable_register getName] from [$leaf_net getName] to [$ungated_net getName]"
}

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

# Hold back the gated branches that come early
# The balancer also left some gated branches early (at the top, three came
# 70 ps ahead of the mean). Each pass measures every register and puts delay
# stages ahead of the outermost early gates' clock pins.
set buffer_master [lindex [env_var_or_empty CTS_BUF_LIST] 0]
if { $buffer_master eq "" } {
  set buffer_master BUFx12_ASAP7_75t_R
}
set step 25e-12
set gates {}
foreach cell [get_cells *] {
  if { [get_property $cell is_clock_gate] } {
    set gate [sta::sta_to_db_inst $cell]
    set below {}
    foreach pin [cts_registers_below [[$gate getFirstOutput] getNet]] {
      lappend below [get_full_name $pin]
    }
    lappend gates $gate $below
  }
}
set padded 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  estimate_parasitics -placement
  set latency [dict create]
  set sum 0.0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set value [cts_corner_value $corners]
      dict set latency [get_full_name $pin] $value
      set sum [expr { $sum + $value }]
    }
  }
  set mean [expr { $sum / max(1, [dict size $latency]) }]
  set early [dict create]
  foreach {gate below} $gates {
    set values {}
    foreach name $below {
      if { [dict exists $latency $name] } {
        lappend values [dict get $latency $name]
      }
    }
    if { [llength $values] == 0 } {
      continue
    }
    set late [expr { [tcl::mathop::+ {*}$values] / [llength $values] - $mean }]
    if { $late < -$step / 2 } {
      dict set early $gate $late
    }
  }
  set count 0
  dict for {gate late} $early {
    set clock [lindex [cts_clock_iterms $gate] 0]
    lassign [cts_trace $clock] source outer
    set nested 0
    foreach other $outer {
      if { [dict exists $early $other] } {
        set nested 1
      }
    }
    if { $nested } {
      continue
    }
    lassign [cts_pin_xy $clock] x y
    for { set stage 0 } { $stage < round(-$late / $step) } { incr stage } {
      cts_insert_stage [$clock getNet] [list $clock] $buffer_master clkbuf_gate_delay $x $y
      incr count
    }
  }
  if { $count == 0 } {
    break
  }
  incr padded $count
}
puts "Added $padded delay stages ahead of early clock gates"

# Give the partitions a trunk of their own and line it up with the top
# The trunk is built here from the clock pin, because the tree builder would
# take the insertion from views written with ideal clocks (2.6 to 3.1 ns).
# Delay stages then hold back the top's registers or single partitions until
# each partition's pin arrival plus its insertion meets the top's registers'
# mean at the balancing corner.
set corner [cts_balance_corner]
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
  set trunk_buffer [cts_insert_stage $root {} $buffer_master clkbuf_trunk $x $y]
  set trunk_net [[$trunk_buffer getFirstOutput] getNet]
  foreach iterm $pins {
    $iterm connect $trunk_net
    lassign [cts_pin_xy $iterm] pin_x pin_y
    cts_insert_stage $trunk_net [list $iterm] $buffer_master clkbuf_partition $pin_x $pin_y
  }
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement

  # Delay the top's registers or single partitions, a stage at a time
  # A stage's delay is taken as 25 ps until the first one is measured.
  set step 25e-12
  set measured 0
  for { set stages 0 } { $stages < 100 } { incr stages } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set top_mean [cts_clock_mean]
    set lateness [dict create]
    foreach iterm $pins {
      set master [[$iterm getInst] getMaster]
      set insertion [cts_partition_insertion [$master getName] [[$iterm getMTerm] getName] $corner]
      dict set lateness $iterm [expr { [cts_pin_arrival $iterm] + $insertion - $top_mean }]
    }
    if { [info exists probe] } {
      set step [expr { abs([dict get $lateness $probe] - $probe_before) }]
      puts [format "One delay stage is %.1f ps at the %s corner" [expr { $step * 1e12 }] $corner]
      unset probe
      set measured 1
    }
    set latest [tcl::mathfunc::max {*}[dict values $lateness]]
    if { $latest > $step / 2 } {
      set stage [cts_insert_stage $root $top_loads $buffer_master clkbuf_top_delay $x $y]
      set top_loads [list [cts_clock_input $stage]]
      continue
    }
    set early {}
    dict for {iterm late} $lateness {
      if { $late < -$step / 2 } {
        lappend early $iterm
      }
    }
    if { [llength $early] == 0 } {
      break
    }
    foreach iterm $early {
      lassign [cts_pin_xy $iterm] pin_x pin_y
      cts_insert_stage [$iterm getNet] [list $iterm] $buffer_master clkbuf_partition_delay \
        $pin_x $pin_y
    }
    if { !$measured } {
      set probe [lindex $early 0]
      set probe_before [dict get $lateness $probe]
    }
  }
  foreach iterm $pins {
    set master [[$iterm getInst] getMaster]
    set insertion [cts_partition_insertion [$master getName] [[$iterm getMTerm] getName] $corner]
    puts [format "%s/%s: pin at %.1f ps, registers inside at %.1f ps, top's registers at %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr { [cts_pin_arrival $iterm] * 1e12 }] \
      [expr { ([cts_pin_arrival $iterm] + $insertion) * 1e12 }] [expr { [cts_clock_mean] * 1e12 }]]
  }
  puts "Added $stages rounds of delay stages on $net_name"
}

# Read the constraints again with the tree in place
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
