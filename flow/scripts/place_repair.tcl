# Setup repair on the placed netlist

# Buffer the partitions' pins that connect to distant ports
# The partitions' chain ends drive the scan_out ports on the south edge
# round the merger, and the repairs don't buffer a partition's pin: at
# sign-off u_lane2/scan_out[2] reached scan_out[4] 68.9 ps late, through
# 37 fF of wire on the lane's own port buffer (run release-3). The chains'
# starts come the other way: in flat timing scan_in[6] reached lane 2's
# first scan flop 81.9 ps late in mode func, 250 ps of it in the top's wire
# to the lane's pin. A buffer at the pin drives the wire out of an output
# pin, and into an input pin whose driver is fed from a port. (Marked
# dont_touch, the buffers would miss their supply connections, ODB-0383.)
proc port_feed_from_port { driver depth } {
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 } {
    return 0
  }
  set net [[lindex $inputs 0] getNet]
  if { [llength [$net getBTerms]] } {
    return 1
  }
  if { $depth >= 4 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [port_feed_from_port $iterm [expr { $depth + 1 }]]
    }
  }
  return 0
}

proc port_feed_distance { a b } {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

if { [env_var_exists_and_non_empty PORT_FEED_BUFFER] } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(PORT_FEED_DISTANCE)]
  set fed {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set load_pins {}
      if { [$iterm getIoType] eq "OUTPUT" } {
        foreach load [$net getITerms] {
          if { $load eq $iterm || [port_feed_distance $iterm $load] <= $reach } {
            continue
          }
          foreach out [[$load getInst] getITerms] {
            set out_net [$out getNet]
            if { [$out isOutputSignal] && $out_net ne "NULL" && [llength [$out_net getBTerms]] } {
              set load_pins all
            }
          }
        }
      } elseif { [$iterm getIoType] eq "INPUT" } {
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]
               && [port_feed_distance $iterm $driver] > $reach
               && [port_feed_from_port $driver 0] } {
            set load_pins [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
          }
        }
      }
      if { $load_pins eq {} } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set name port_feed_[llength $fed]
      # Without names, insert_buffer crashes in this OpenROAD (signal 11)
      if { $load_pins eq "all" } {
        insert_buffer -buffer_cell $::env(PORT_FEED_BUFFER) -net [$net getName] \
          -location $location -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -buffer_cell $::env(PORT_FEED_BUFFER) -net [$net getName] \
          -load_pins $load_pins -location $location -buffer_name $name -net_name ${name}_net
      }
      lappend fed "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  utl::info FLW 914 "Buffered [llength $fed] partition pins that connect to ports beyond $::env(PORT_FEED_DISTANCE) um: $fed"
  detailed_placement
}

# Repair with the setup margin of the later repairs
# The flow drops SETUP_SLACK_MARGIN at placement, so the margin comes from
# its copy.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
utl::info FLW 913 "Placement violations [check_placement -verbose]."

# Connect the supply pins of the cells added since the grid
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
