# Clock tree completion and timing repair

source $::env(FLOW_SCRIPTS)/cts_util.tcl
set block [ord::get_db_block]

# Hang each memory clock pin on the nearest leaf of its own register tree
set count 0
foreach inst [cts_memories] {
  foreach iterm [cts_clock_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $inst clock_net_$pin]
    if { $property eq "NULL" } {
      continue
    }
    set root [$block findNet [$property getValue]]
    if { $root eq "NULL" } {
      utl::error FLW 950 "[$inst getName]/$pin was on [$property getValue],\
        which is gone after the tree."
    }
    lassign [cts_pin_xy $iterm] pin_x pin_y
    set nearest ""
    foreach leaf [cts_leaf_nets $root] {
      foreach sink [$leaf getITerms] {
        lassign [cts_pin_xy $sink] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $nearest eq "" || $distance < $best } {
          set nearest $leaf
          set best $distance
        }
      }
    }
    # A clock with no register of its own keeps its memories on the root net
    if { $nearest eq "" } {
      utl::warn FLW 951 "[$property getValue] drives no register, so\
        [$inst getName]/$pin goes back on it."
      set nearest $root
      set best 0
    }
    $iterm connect $nearest
    odb::dbProperty_destroy $property
    puts [format "Connected %s/%s to %s, %.1f um from its nearest pin" [$inst getName] \
      $pin [$nearest getName] [ord::dbu_to_microns $best]]
    incr count
  }
}
puts "Connected $count memory clock pins"

# Read the constraints again with the tree in place
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, legalize and connect the new cells' supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
