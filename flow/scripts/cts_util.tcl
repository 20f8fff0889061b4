# Clock tree procedures

# Memory macros, whose clock pins are kept off the tree builder's macro tree
proc cts_memories { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match fakeram* $master] || [string match fakeregfile* $master] } {
      lappend found $inst
    }
  }
  return $found
}

# Hardened partitions: every other block master
proc cts_partitions { } {
  set memories [cts_memories]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [lsearch -exact $memories $inst] < 0 } {
      lappend found $inst
    }
  }
  return $found
}

# Clock inputs of an instance by its Liberty view, as odb iterms
proc cts_clock_iterms { inst } {
  set cell [cts_liberty_cell $inst]
  set found {}
  if { $cell eq "NULL" || $cell eq "" } {
    return $found
  }
  foreach iterm [$inst getITerms] {
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if { [$iterm isInputSignal] && $port ne "NULL" && $port ne ""
         && [get_property $port is_clock] } {
      lappend found $iterm
    }
  }
  return $found
}

# The driver of a net: {port NAME}, {pin ITERM}, or {} for an open net
proc cts_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

proc cts_liberty_cell { inst } {
  return [sta::find_liberty_cell [[$inst getMaster] getName]]
}

proc cts_is_repeater { inst } {
  set cell [cts_liberty_cell $inst]
  return [expr { $cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter]) }]
}

proc cts_is_gate { inst } {
  return [get_property [sta::find_instance [$inst getName]] is_clock_gate]
}

# The first input of a repeater, or the clock input of a gate
proc cts_clock_input { inst } {
  if { [cts_is_gate $inst] } {
    return [lindex [cts_clock_iterms $inst] 0]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Walk from a clock pin to the source of its clock, through repeaters and
# clock gates. Returns {source gates repeaters inverted chain}: the source is
# the driver as cts_driver gives it, the gates are nearest first, and the
# chain holds every cell on the way in order.
proc cts_trace { iterm } {
  set gates {}
  set repeaters {}
  set chain {}
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 200 } { incr depth } {
    if { $net eq "NULL" } {
      return [list {} $gates $repeaters $inverted $chain]
    }
    set driver [cts_driver $net]
    if { [lindex $driver 0] ne "pin" } {
      return [list $driver $gates $repeaters $inverted $chain]
    }
    set inst [[lindex $driver 1] getInst]
    if { [cts_is_repeater $inst] } {
      lappend repeaters $inst
      if { [[cts_liberty_cell $inst] is_inverter] } {
        set inverted [expr { !$inverted }]
      }
    } elseif { [cts_is_gate $inst] } {
      lappend gates $inst
    } else {
      return [list $driver $gates $repeaters $inverted $chain]
    }
    lappend chain $inst
    set net [[cts_clock_input $inst] getNet]
  }
  utl::error FLW 940 "Clock path of [[$iterm getInst] getName] is longer than 200 cells."
}

# Find the root gate and the cells that drive its enable, the register last
# At the top the root gate is the AXI4-Lite divider's gate.
proc cts_root_gate { } {
  set root_pattern [env_var_or_empty ROOT_GATE]
  if { $root_pattern eq "" } {
    set root_pattern *u_clock_gate*
  }
  set root_gate ""
  foreach cell [get_cells -quiet $root_pattern] {
    if { [get_property $cell is_clock_gate] } {
      if { $root_gate ne "" } {
        utl::error FLW 944 "More than one clock gate matches $root_pattern."
      }
      set root_gate [sta::sta_to_db_inst $cell]
    }
  }
  if { $root_gate eq "" } {
    return {}
  }

  set enable_cells {}
  set net [[$root_gate findITerm ENA] getNet]
  while { 1 } {
    set driver [cts_driver $net]
    if { [lindex $driver 0] ne "pin" } {
      utl::error FLW 945 "The enable of [$root_gate getName] comes from no register."
    }
    set inst [[lindex $driver 1] getInst]
    lappend enable_cells $inst
    if { ![cts_is_repeater $inst] } {
      break
    }
    set net [[cts_clock_input $inst] getNet]
  }
  set enable_register [lindex $enable_cells end]
  set clocked 0
  foreach iterm [cts_clock_iterms $enable_register] {
    incr clocked [cts_is_register_clock $iterm]
  }
  if { !$clocked } {
    utl::error FLW 946 "The enable of [$root_gate getName] comes from\
      [$enable_register getName], which is no register."
  }
  return [list $root_gate $enable_cells]
}

# Find the port that clocks a gate, and the row nearest to its pin
proc cts_pin_row { gate } {
  set block [ord::get_db_block]
  lassign [cts_trace [lindex [cts_clock_iterms $gate] 0]] source
  if { [lindex $source 0] ne "port" } {
    utl::error FLW 947 "The clock of [$gate getName] does not come from a port."
  }
  set pin_box [[lindex [[$block findBTerm [lindex $source 1]] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $pin_x < [$row_box xMin] || $pin_x > [$row_box xMax] } {
      continue
    }
    set distance [expr { abs([$row_box yMin] - $pin_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $row
      set best $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 948 "No row spans the clock pin at x [ord::dbu_to_microns $pin_x]."
  }
  return [list $pin_x $pin_y $nearest]
}

# Line up cells side by side on a row from x, clear of fixed cells such as taps
proc cts_line_up { cells row x } {
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_x [$row_box xMin]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }

  # Collect the fixed cells that reach into the row
  set spans {}
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [lsearch -exact $cells $inst] >= 0 } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax] } {
      continue
    }
    lappend spans [list [$box xMin] [$box xMax]]
  }

  # Step past each fixed cell in the way
  set x [expr { $row_x + (($x - $row_x) / $site) * $site }]
  set moved 1
  while { $moved } {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set x [expr { $row_x + (($high - $row_x + $site - 1) / $site) * $site }]
        set moved 1
      }
    }
  }
  if { $x + $width > [$row_box xMax] } {
    utl::error FLW 950 "No room on row [$row getName] for [llength $cells] cells."
  }

  set y [$row_box yMin]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

proc cts_source_name { source } {
  lassign $source kind object
  switch $kind {
    port { return "$object (port)" }
    pin { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
    default { return "(open)" }
  }
}

# The branch of a clock pin: its clock gates from the source, or the source
proc cts_branch { iterm } {
  lassign [cts_trace $iterm] source gates
  if { [llength $gates] } {
    set names {}
    foreach gate [lreverse $gates] {
      lappend names [$gate getName]
    }
    return [join $names " > "]
  }
  return [cts_source_name $source]
}

# Check that the selection loop's registers are clocked ahead of every gate
# Prints the clock path of each register (with quiet, of each one behind a
# gate) and returns the number behind a gate.
proc cts_check_loop_registers { patterns { quiet 0 } } {
  set cells [get_cells -quiet $patterns]
  if { [llength $cells] == 0 } {
    utl::error FLW 941 "LOOP_REGISTERS ($patterns) matches no register."
  }
  set gated 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set clock [lindex [cts_clock_iterms $inst] 0]
    if { $clock eq "" } {
      utl::error FLW 942 "Loop register [$inst getName] has no clock pin."
    }
    lassign [cts_trace $clock] source gates repeaters inverted chain
    set path [list [$inst getName]/[[$clock getMTerm] getName]]
    foreach step $chain {
      if { [lsearch -exact $gates $step] >= 0 } {
        lappend path "[$step getName] (gate)"
      } else {
        lappend path [$step getName]
      }
    }
    lappend path [cts_source_name $source]
    set ungated [expr { [llength $gates] == 0 && [lindex $source 0] eq "port" }]
    if { !$quiet || !$ungated } {
      puts "Loop register clock: [join $path { <- }]"
    }
    if { !$ungated } {
      puts "FAIL loop register [$inst getName] is not on the ungated branch"
      incr gated
    }
  }
  puts "Loop registers ($patterns): [llength $cells], $gated behind a gate\
    or off the port"
  return $gated
}

proc cts_is_register_clock { iterm } {
  set cell [cts_liberty_cell [$iterm getInst]]
  if { $cell eq "NULL" || $cell eq "" || [[[$iterm getInst] getMaster] isBlock] } {
    return 0
  }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  return [expr { $port ne "NULL" && $port ne "" && [get_property $port is_register_clock] }]
}

# Nets below a clock net, through buffers and an even number of inverters,
# that drive register clock pins
proc cts_leaf_nets { root } {
  set leaves {}
  set seen [dict create]
  set queue [list [list $root 0]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [cts_is_repeater $inst] } {
        set flip [[cts_liberty_cell $inst] is_inverter]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] [expr { $inverted ^ $flip }]]
          }
        }
      } elseif { [cts_is_register_clock $iterm] } {
        incr registers
      }
    }
    if { $registers && !$inverted } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Location of a pin in database units
proc cts_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

# Register clock pins below a net, through repeaters and clock gates, as STA pins
proc cts_registers_below { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [cts_is_register_clock $iterm] } {
        lappend found [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [cts_is_repeater $inst] || [cts_is_gate $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The value at the flow's first corner from a {corner seconds} dict
# The corner at which the clock hooks balance: CTS_BALANCE_CORNER, or the
# flow's first corner
proc cts_balance_corner { } {
  set corner [env_var_or_empty CTS_BALANCE_CORNER]
  if { $corner eq "" } {
    set corner [lindex [env_var_or_empty CORNERS] 0]
  }
  return $corner
}

proc cts_corner_value { corners } {
  set corner [cts_balance_corner]
  if { $corner eq "mean" } {
    set values [dict values $corners]
    return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  if { [dict exists $corners $corner] } {
    return [dict get $corners $corner]
  }
  return [lindex $corners 1]
}

# Mean clock latency of register clock pins (STA pins) in seconds
proc cts_mean_latency { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { [dict size $arrivals] } {
      set sum [expr { $sum + [cts_corner_value [lindex [dict values $arrivals] 0]] }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

# Mean clock latency of every register, in seconds
proc cts_clock_mean { } {
  set sum 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set sum [expr { $sum + [cts_corner_value $corners] }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# Clock arrival of a rising edge at a pin, in seconds; empty if unclocked
proc cts_pin_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { [dict size $arrivals] == 0 } {
    return ""
  }
  return [cts_corner_value [lindex [dict values $arrivals] 0]]
}

# Remove a buffer with one input and one output, moving its loads to its input net
proc cts_remove_buffer { inst } {
  set input [cts_clock_input $inst]
  set feed [$input getNet]
  set output [$inst getFirstOutput]
  set net [$output getNet]
  foreach load [$net getITerms] {
    if { $load ne $output } {
      $load disconnect
      $load connect $feed
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Put a buffer between a net and some of its loads, at x y in database units
# Returns the new buffer. Built in odb, because insert_buffer stops on the
# parasitics of nets that were edited in odb since the last estimate.
proc cts_insert_stage { net loads master_name name x y } {
  set block [ord::get_db_block]

  # Let the resizer build the stage once the design is globally routed
  # An instance made in odb there crashed the router's callbacks (signal 11).
  if { [info exists ::cts_stage_by_resizer] && $::cts_stage_by_resizer && [llength $loads] } {
    set pins {}
    foreach load $loads {
      lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    set net_args {}
    if { [llength $pins] > 1 } {
      set net_args [list -net [$net getName]]
    }
    set buffer [insert_buffer {*}$net_args -load_pins $pins -buffer_cell $master_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setSourceType NETLIST
    [[$inst getFirstOutput] getNet] setSigType CLOCK
    return $inst
  }
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  while { [$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_${index}_net] ne "NULL" } {
    incr index
  }
  # The net takes a name of its own: Verilog allows no net named as an instance
  set buffer [odb::dbInst_create $block $master ${name}_$index]
  set output_net [odb::dbNet_create $block ${name}_${index}_net]
  $output_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output_net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType NETLIST
  return $buffer
}

# Insertion delay inside a partition, in seconds, from the clock tree paths
# of its Liberty view at one corner: the mean of the earliest and the latest
# register. Empty when the view has no usable paths, as a view written with
# ideal clocks has (zero at the earliest register).
proc cts_view_insertion { master pin corner } {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if { [file extension $file] eq ".gz" } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cell [string first "cell (\"$master\")" $text]
    if { $cell < 0 } {
      continue
    }
    set scale 1e-9
    if { [regexp {time_unit\s*:\s*"1ps"} $text] } {
      set scale 1e-12
    }
    set start [string first "pin(\"$pin\")" $text $cell]
    set end [string first "pin(" $text [expr { $start + 1 }]]
    if { $start < 0 } {
      return ""
    }
    if { $end < 0 } {
      set end [string length $text]
    }
    set block [string range $text $start $end]
    set times {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $kind]
      if { ![regexp $pattern $block -> value] } {
        return ""
      }
      lappend times [expr { $value * $scale }]
    }
    lassign $times earliest latest
    if { $earliest <= 0 || $latest < $earliest } {
      return ""
    }
    return [expr { ($earliest + $latest) / 2 }]
  }
  return ""
}

# Insertion delay inside a partition at one corner, in seconds: from
# CTS_PARTITION_INSERTION (master, corner, ps, repeated) where it names the
# master, else from the view. A view from a placed partition has ideal
# clocks and no insertion in its arcs, so the top then times the partition's
# registers at its pin, and the tree does the same.
proc cts_partition_insertion { master pin corner } {
  foreach {name view_corner time} [env_var_or_empty CTS_PARTITION_INSERTION] {
    if { $name eq $master && $view_corner eq $corner } {
      return [expr { $time * 1e-12 }]
    }
  }
  set insertion [cts_view_insertion $master $pin $corner]
  if { $insertion eq "" } {
    if { ![info exists ::cts_warned($master,$corner)] } {
      utl::warn FLW 953 "The $corner view of $master has no clock tree paths from\
        propagated clocks, so its registers are taken to be clocked at its pin."
      set ::cts_warned($master,$corner) 1
    }
    return 0.0
  }
  return $insertion
}

# Branch roots: the clock gates and region buffers, each followed by the
# names of the register clock pins below it
proc cts_branch_roots { } {
  set roots {}
  foreach cell [get_cells *] {
    if { [get_property $cell is_clock_gate] || [string match clkbuf_region_* [get_name $cell]] } {
      set inst [sta::sta_to_db_inst $cell]
      set below {}
      foreach pin [cts_registers_below [[$inst getFirstOutput] getNet]] {
        lappend below [get_full_name $pin]
      }
      lappend roots $inst $below
    }
  }
  return $roots
}

# Put delay stages ahead of the outermost branch roots whose registers come
# early against the mean of every register, in up to four passes. The
# estimate command gives the parasitics. Returns the number of stages.
proc cts_pad_early_branches { roots buffer_master estimate } {
  set step 25e-12
  set padded 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    {*}$estimate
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
    foreach {root below} $roots {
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
        dict set early $root $late
      }
    }
    set count 0
    dict for {root late} $early {
      set clock [cts_clock_input $root]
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
  return $padded
}

# Insertion inside a partition at the balancing corner, in seconds
proc cts_balanced_insertion { master pin } {
  set corner [cts_balance_corner]
  if { $corner ne "mean" } {
    return [cts_partition_insertion $master $pin $corner]
  }
  set sum 0.0
  foreach each [env_var_or_empty CORNERS] {
    set sum [expr { $sum + [cts_partition_insertion $master $pin $each] }]
  }
  return [expr { $sum / [llength [env_var_or_empty CORNERS]] }]
}

# Delay the top's registers or single partitions, a stage at a time, until
# each partition's pin arrival plus its insertion meets the top's registers'
# mean. The top's stages go between the root net, driven from x y, and the
# top's loads. Returns the number of rounds.
proc cts_line_up_partitions { root x y top_loads pins buffer_master estimate } {
  # A stage's delay is taken as 25 ps until the first one is measured
  set step 25e-12
  set measured 0
  for { set stages 0 } { $stages < 100 } { incr stages } {
    {*}$estimate
    sta::worst_slack_cmd max
    set top_mean [cts_clock_mean]
    set lateness [dict create]
    foreach iterm $pins {
      set insertion [cts_balanced_insertion [[[$iterm getInst] getMaster] getName] \
        [[$iterm getMTerm] getName]]
      dict set lateness $iterm [expr { [cts_pin_arrival $iterm] + $insertion - $top_mean }]
    }
    if { [info exists probe] } {
      set step [expr { abs([dict get $lateness $probe] - $probe_before) }]
      puts [format "One delay stage is %.1f ps at the %s corner" [expr { $step * 1e12 }] \
        [cts_balance_corner]]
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
    set insertion [cts_balanced_insertion [[[$iterm getInst] getMaster] getName] \
        [[$iterm getMTerm] getName]]
    puts [format "%s/%s: pin at %.1f ps, registers inside at %.1f ps, top's registers at %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr { [cts_pin_arrival $iterm] * 1e12 }] \
      [expr { ([cts_pin_arrival $iterm] + $insertion) * 1e12 }] [expr { [cts_clock_mean] * 1e12 }]]
  }
  return $stages
}

# Combinational cells that feed only a register's D input, up to three deep
proc cts_input_cone { register } {
  set cone {}
  set queue [list [$register findITerm D]]
  for { set depth 0 } { $depth < 3 && [llength $queue] } { incr depth } {
    set next {}
    foreach iterm $queue {
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      set driver [cts_driver $net]
      if { [lindex $driver 0] ne "pin" } {
        continue
      }
      set inst [[lindex $driver 1] getInst]
      set loads 0
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
      if { $loads != 1 || [llength [cts_clock_iterms $inst]]
           || [lsearch -exact $cone $inst] >= 0 } {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend next $input
        }
      }
    }
    set queue $next
  }
  return $cone
}
