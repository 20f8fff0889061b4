# Scan chain stitching by location

set block [ord::get_db_block]

# Fix the root gate and its enable register at the clock pin
# The clock hook lines them up there before the tree is built. Fixed from
# here on, they draw their own logic to the pin during placement, and the
# chains take the register where it will stay. Moved only at the tree, the
# top's divider register left its feedback logic and scan neighbours 200 um
# away.
source $::env(FLOW_SCRIPTS)/cts_util.tcl
set root [cts_root_gate]
set enable_register {}
if { [llength $root] } {
  lassign $root root_gate enable_cells
  lassign [cts_pin_row $root_gate] pin_x pin_y row
  set cells [concat [list $root_gate] $enable_cells]
  cts_line_up $cells $row $pin_x
  set enable_register [lindex $enable_cells end]

  # Bring the enable register's own input cone along
  # Left to placement, the divider's feedback gate, which also takes the
  # reset, stood beside the reset register 177 um away, and the loop ran out
  # and back over two long nets.
  set cone [cts_input_cone $enable_register]
  if { [llength $cone] } {
    foreach inst $cells {
      $inst setPlacementStatus FIRM
    }
    cts_line_up $cone $row [[[lindex $cells end] getBBox] xMax]
    set cells [concat $cells $cone]
  }
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "Fixed %s at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
  }
}

# Place the cells first when the pins were fixed in the floorplan
# The flow skips its own placement without pins in that case, and the
# chains follow the cells' locations.
if { [all_pins_placed] } {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFHx* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 911 "Only $flop_count scan flops for $chain_count chains"
}

# Split the flops into columns of equal count, one chain each
set flops [lsort -integer -index 0 $flops]
set strip [ord::microns_to_dbu $::env(SCAN_STRIP_HEIGHT)]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set column [lrange $flops $first $last]

  # Order each column in strips from north to south, alternating direction
  set keyed {}
  foreach flop $column {
    lassign $flop x y inst
    set row [expr { $y / $strip }]
    set along [expr { $row % 2 ? $x : -$x }]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  set order {}
  foreach flop $keyed {
    lappend order [lindex $flop 2]
  }

  # Start the chain with the enable register at the clock pin
  # Ordered north to south, the chain would end on it beside the scan_out
  # pins, and the port's timing would then hang on the gate's enable.
  if { [lsearch -exact $order $enable_register] >= 0 } {
    set order [concat [list $enable_register] \
      [lsearch -all -inline -not -exact $order $enable_register]]
  }
  lappend chains $order
}

# Connect each chain's input, each flop's QN to the next one's SI, and its
# output port
# SDFH has only an inverting output, so every chain inverts at each flop.
# In the top a chain is spliced in front of a scan_out port, after the
# partitions' chains that the RTL already joins to it.
set splice_ports [env_var_or_empty SCAN_SPLICE_PORTS]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  if { [llength $splice_ports] } {
    set port [lindex $splice_ports $chain]
    set output [$block findBTerm "scan_out\[$port\]"]
    set net [$output getNet]
    set start "the partitions' chain on scan_out\[$port\]"
  } else {
    set port $chain
    set output [$block findBTerm "scan_out\[$port\]"]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set start "scan_in\[$port\]"
  }
  set old_net [$output getNet]
  $output disconnect

  # Rename a spliced port's old net, which keeps the port's name
  # The netlist writer would otherwise give the port two drivers.
  if { [llength $splice_ports] && [$old_net getName] eq [$output getName] } {
    $old_net rename "scan_splice_$port"
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  $output connect $net

  # Remove the tie that held the port low in the RTL
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set iterms [$old_net getITerms]
    if { [llength $iterms] == 1 } {
      set tie [[lindex $iterms 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan chain $chain: [llength $order] flops from $start to scan_out\[$port\]"
}
