# Clock tree preparation

source $::env(FLOW_SCRIPTS)/cts_util.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform gives clock wires 51 ohm/um where M5 has 19, so the tree would
# get buffers for resistance that the routed clock never has.
set_wire_rc -clock -layer M5

# Check the selection loop's clock path
if { [env_var_exists_and_non_empty LOOP_REGISTERS] } {
  if { [cts_check_loop_registers $::env(LOOP_REGISTERS)] > 0 } {
    utl::error FLW 943 "Selection loop registers are behind a clock gate."
  }
}

# Take the memories' and partitions' clock pins off the clock
# The tree builder would put them on a macro tree of their own, clocking the
# memories ahead of their flops and taking the partitions' insertion from
# their views. The hook after the tree connects them again, by the net that
# each odb property names.
set count 0
foreach inst [concat [cts_memories] [cts_partitions]] {
  foreach iterm [cts_clock_iterms $inst] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if { $property eq "NULL" } {
      odb::dbStringProperty_create $inst clock_net_$pin [$net getName]
    } else {
      $property setValue [$net getName]
    }
    $iterm disconnect
    puts "Disconnected [$inst getName]/$pin from [$net getName]"
    incr count
  }
}
puts "Disconnected $count macro clock pins"

# Find the root gate and the cells that drive its enable
# At the top the root gate is the AXI4-Lite divider's gate.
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
if { $root_gate ne "" } {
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
  puts "Root gate [$root_gate getName], enable register [$enable_register getName]"

  # Find the clock pin and the row nearest to it
  lassign [cts_trace [lindex [cts_clock_iterms $root_gate] 0]] source
  if { [lindex $source 0] ne "port" } {
    utl::error FLW 947 "The clock of [$root_gate getName] does not come from a port."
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

  # Line up the gate, the enable repeaters and the register from the pin
  # The gate goes first so that its clock wire from the pin stays short.
  set site [[$nearest getSite] getWidth]
  set row_x [[$nearest getBBox] xMin]
  set x [expr { $row_x + (($pin_x - $row_x) / $site) * $site }]
  set y [[$nearest getBBox] yMin]
  foreach inst [concat [list $root_gate] [lrange $enable_cells 0 end-1] [list $enable_register]] {
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + [[$inst getMaster] getWidth] }]
  }

  # Give the root gate the clock pin to itself
  # Every other load of the pin moves behind a buffer beside the gate, where
  # the tree builder starts the ungated branch. The gate's own clock wire then
  # gets no buffer, so the gated branch starts at the pin.
  set clock_net [[lindex [cts_clock_iterms $root_gate] 0] getNet]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne $root_gate } {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set buffer_master [lindex [env_var_or_empty CTS_BUF_LIST] 0]
  if { $buffer_master eq "" } {
    set buffer_master BUFx12_ASAP7_75t_R
  }
  set gate_x [lindex [$root_gate getLocation] 0]
  set buffer_width [[[ord::get_db] findMaster $buffer_master] getWidth]
  set buffer [insert_buffer -net [$clock_net getName] -load_pins $loads \
    -buffer_cell $buffer_master \
    -location [list [ord::dbu_to_microns [expr { $gate_x - $buffer_width }]] \
      [ord::dbu_to_microns $y]] \
    -buffer_name [$clock_net getName]_ungated -net_name [$clock_net getName]_ungated]
  set ungated_buffer [sta::sta_to_db_inst $buffer]
  # The tree builder skips a net that a timing repair buffer of its own list
  # drives, so the buffer is marked as part of the netlist.
  $ungated_buffer setSourceType NETLIST
  set ungated_net [[$ungated_buffer getFirstOutput] getNet]
  puts "Moved [llength $loads] loads of [$clock_net getName] behind\
    [$ungated_buffer getName] to [$ungated_net getName]"

  # Legalize around them, then fix them
  # The tree builder clones a clock gate that is not fixed across its sinks,
  # and the gate must stay at the pin beside its enable register.
  detailed_placement
  foreach inst [concat [list $ungated_buffer $root_gate] $enable_cells] {
    set location [$inst getLocation]
    puts [format "Placed %s (%s) at %.3f %.3f, %.2f um from the clock pin" \
      [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
      [ord::dbu_to_microns [expr { abs([lindex $location 0] - $pin_x) \
        + abs([lindex $location 1] - $pin_y) }]]]
    $inst setPlacementStatus FIRM
  }
}

