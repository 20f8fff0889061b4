# Setup repair on the placed netlist

# Buffer each partition output that runs to a distant output port
# The partitions' chain ends drive the scan_out ports on the south edge
# round the merger, and the repairs don't buffer a partition's pin: at
# sign-off u_lane2/scan_out[2] reached scan_out[4] 68.9 ps late, through
# 37 fF of wire on the lane's own port buffer (run release-3). A buffer at
# the pin drives that wire instead.
if { [env_var_exists_and_non_empty PORT_FEED_BUFFER] } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(PORT_FEED_DISTANCE)]
  set fed 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net isSpecial] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far 0
      foreach load [$net getITerms] {
        if { $load eq $iterm } {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
        foreach out [[$load getInst] getITerms] {
          set out_net [$out getNet]
          if { [$out isOutputSignal] && $out_net ne "NULL" && [llength [$out_net getBTerms]] && $distance > $reach } {
            set far 1
          }
        }
      }
      if { $far } {
        # Without names, insert_buffer crashes in this OpenROAD (signal 11)
        insert_buffer -buffer_cell $::env(PORT_FEED_BUFFER) -net [$net getName] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name port_feed_$fed -net_name port_feed_net_$fed
        incr fed
      }
    }
  }
  utl::info FLW 914 "Buffered $fed partition outputs that feed output ports beyond $::env(PORT_FEED_DISTANCE) um."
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
