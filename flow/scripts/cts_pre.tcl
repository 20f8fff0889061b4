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

# Find the root gate, its enable register and the row at the clock pin
set root [cts_root_gate]
if { [llength $root] } {
  lassign $root root_gate enable_cells
  set enable_register [lindex $enable_cells end]
  puts "Root gate [$root_gate getName], enable register [$enable_register getName]"
  lassign [cts_pin_row $root_gate] pin_x pin_y nearest

  # Line up the gate, the enable repeaters and the register from the pin
  # The gate goes first so that its clock wire from the pin stays short.
  # Scan stitching fixes them there before placement, and they stay.
  if { ![$root_gate isFixed] } {
    cts_line_up [concat [list $root_gate] $enable_cells] $nearest $pin_x
  }
  set y [[$nearest getBBox] yMin]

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

  # Give the ungated registers a buffer for each region
  # The tree builder balances the clock gates' subtrees well, but put the
  # ungated registers on one tree of their own across the die, which spread
  # them over 190 ps. Behind a buffer for each region they get subtrees like
  # the gates', and the balancing after the tree treats both alike.
  if { [env_var_exists_and_non_empty CTS_REGION_SIZE] } {
    # Keep the enable register off the tree
    # Alone at the pin, its region was fed from a far branch and came 113 ps
    # after the mean on the routes. The hook after the tree clocks it from
    # the ungated net beside it, with delay stages at its own pin.
    set enable_clock [lindex [cts_clock_iterms $enable_register] 0]
    odb::dbStringProperty_create $enable_register \
      clock_net_[[$enable_clock getMTerm] getName] [$ungated_net getName]
    $enable_clock disconnect

    set size [ord::microns_to_dbu $::env(CTS_REGION_SIZE)]
    set regions [dict create]
    foreach iterm [$ungated_net getITerms] {
      if { [cts_is_register_clock $iterm] } {
        lassign [cts_pin_xy $iterm] x y
        dict lappend regions [list [expr { $x / $size }] [expr { $y / $size }]] $iterm
      }
    }
    set index 0
    dict for {key iterms} $regions {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [cts_pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $iterms]
      set region_buffer [insert_buffer -net [$ungated_net getName] -load_pins $pins \
        -buffer_cell $buffer_master \
        -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] \
          [ord::dbu_to_microns [expr { $sum_y / $count }]]] \
        -buffer_name clkbuf_region_$index -net_name clknet_region_$index]
      [sta::sta_to_db_inst $region_buffer] setSourceType NETLIST
      puts [format "Region %d: %d registers behind clkbuf_region_%d at %.1f %.1f" $index $count \
        $index [ord::dbu_to_microns [expr { $sum_x / $count }]] \
        [ord::dbu_to_microns [expr { $sum_y / $count }]]]
      incr index
    }
  }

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

