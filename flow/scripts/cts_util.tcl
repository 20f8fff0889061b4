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

proc cts_source_name { source } {
  lassign $source kind object
  switch $kind {
    port { return "$object (port)" }
    pin { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
    default { return "(open)" }
  }
}

# The branch of a clock pin: its nearest clock gate, or the source
proc cts_branch { iterm } {
  lassign [cts_trace $iterm] source gates
  if { [llength $gates] } {
    return [[lindex $gates 0] getName]
  }
  return [cts_source_name $source]
}

# Check that the selection loop's registers are clocked ahead of every gate
# Prints each register's clock path and returns the number behind a gate.
proc cts_check_loop_registers { patterns } {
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
    puts "Loop register clock: [join $path { <- }]"
    if { [llength $gates] || [lindex $source 0] ne "port" } {
      puts "FAIL loop register [$inst getName] is not on the ungated branch"
      incr gated
    }
  }
  puts "Loop registers: [llength $cells], $gated behind a gate or off the port"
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
