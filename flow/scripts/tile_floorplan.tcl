# Top floorplan: partitions and pins

source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [core_box] lx ly ux uy
lassign [die_box] dlx dly dux duy
lassign [master_size spmm_lane] lane_width lane_height
lassign [master_size spmm_merger] merger_width merger_height
set channel $::env(TILE_CHANNEL)

# Place the lanes in a row across the north half, lane 0 at the west
# All four stand in R0, so each lane's east lend pins face the west lend
# pins of its neighbour across a channel.
set lanes [insts_of_master spmm_lane]
set row_width [expr { [llength $lanes] * $lane_width + ([llength $lanes] - 1) * $channel }]
set row_x [snap_track_up [expr { ($lx + $ux - $row_width) / 2.0 }]]
set row_y [snap_track_up [expr { $uy - $::env(TILE_NORTH_STRIP) - $lane_height }]]
set x $row_x
foreach lane $lanes {
  fix_macro $lane $x $row_y R0
  set x [snap_track_up [expr { $x + $lane_width + $channel }]]
}

# Centre the merger under the lanes, one channel below them
set merger [insts_of_master spmm_merger]
set merger_x [snap_track_up [expr { $row_x + ($row_width - $merger_width) / 2.0 }]]
set merger_y [snap_track_up [expr { $row_y - $channel - $merger_height }]]
fix_macro $merger $merger_x $merger_y R0

# Input stream on the west edge beside the north strip, where the load
# decode drives the load bus along the lanes' north edges
place_edge_pins [port_names s_axis_*] west M4 [expr { $uy - 60 }] [expr { $uy - 4 }] 0.096

# Output stream on the east edge beside the merger's drain
place_edge_pins [port_names m_axis_*] east M4 [expr { $ly + 4 }] \
  [expr { $merger_y + $merger_height }] 0.096

# AXI4-Lite and axil_phase on the north edge
set middle_x [expr { ($dlx + $dux) / 2.0 }]
place_edge_pins [port_names s_axil_* axil_phase] north M5 \
  [expr { $middle_x - 40 }] [expr { $middle_x + 40 }] 0.096

# The side of the merger on which a scan port's lane stands, or "middle"
# A port that reaches a lane's scan pin from under the merger crosses it:
# in run release-8, scan_in[6] reached lane 2 round the merger's east end,
# over 221 ps of buffered wire, and missed setup by 8.7 ps at the top.
proc scan_port_side { name merger_left merger_right } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return middle
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "spmm_lane" } {
      continue
    }
    set box [$inst getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    if { $centre < ($merger_left + $merger_right) / 2.0 } {
      return west
    }
    return east
  }
  return middle
}

# Clock at the middle of the south edge, resets and scan beside it
# A lane's scan ports stand beside the merger's end on the lane's side, so
# that their wires run up beside the merger and not over it.
place_edge_pins [port_names core_clk] south M5 [expr { $middle_x - 0.5 }] \
  [expr { $middle_x + 0.5 }] 0.096
set merger_box [$merger getBBox]
set merger_left [$merger_box xMin]
set merger_right [$merger_box xMax]
foreach side {west middle east} {
  set scan_in_ports($side) {}
  set scan_out_ports($side) {}
}
foreach name [port_names scan_in*] {
  lappend scan_in_ports([scan_port_side $name $merger_left $merger_right]) $name
}
foreach name [port_names scan_out*] {
  lappend scan_out_ports([scan_port_side $name $merger_left $merger_right]) $name
}
set west_end [ord::dbu_to_microns $merger_left]
set east_end [ord::dbu_to_microns $merger_right]
place_edge_pins [concat $scan_in_ports(west) $scan_out_ports(west)] south M5 \
  [expr { $west_end - 20 }] [expr { $west_end - 2 }] 0.096
place_edge_pins [concat $scan_in_ports(east) $scan_out_ports(east)] south M5 \
  [expr { $east_end + 2 }] [expr { $east_end + 20 }] 0.096
place_edge_pins [concat [port_names core_rst_n axil_rst_n scan_en] $scan_in_ports(middle)] \
  south M5 [expr { $middle_x - 20 }] [expr { $middle_x - 2 }] 0.096
place_edge_pins $scan_out_ports(middle) south M5 [expr { $middle_x + 2 }] \
  [expr { $middle_x + 20 }] 0.096

check_pins_placed
