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

# Clock at the middle of the south edge, resets and scan beside it
place_edge_pins [port_names core_clk] south M5 [expr { $middle_x - 0.5 }] \
  [expr { $middle_x + 0.5 }] 0.096
place_edge_pins [port_names core_rst_n axil_rst_n scan_en scan_in*] south M5 \
  [expr { $middle_x - 20 }] [expr { $middle_x - 2 }] 0.096
place_edge_pins [port_names scan_out*] south M5 [expr { $middle_x + 2 }] \
  [expr { $middle_x + 20 }] 0.096

check_pins_placed
