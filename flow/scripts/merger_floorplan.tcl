# Merger floorplan: result files and pins

source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [core_box] lx ly ux uy
lassign [die_box] dlx dly dux duy
lassign [master_size fakeregfile_64x64] file_width file_height

# The merger is centred under the row of lanes, so lane b spans this range
proc lane_span { lane } {
  lassign [die_box] dlx dly dux duy
  set centre [expr { ($dlx + $dux) / 2.0 + ($lane - 1.5) * $::env(LANE_PITCH) }]
  return [list [expr { $centre - $::env(LANE_WIDTH) / 2.0 }] \
    [expr { $centre + $::env(LANE_WIDTH) / 2.0 }]]
}

# Place each band's two files against the south edge under its lane, facing
# each other across the band's accumulate logic
# Every file has its pins on its west edge, so the west file of a pair is
# mirrored. Files keep 3 um inside the lane's span, so that the rows under
# a channel stay long enough for taps, and the outer bands start flush with
# the core's edge.
set files [insts_of_master fakeregfile_64x64]
for { set band 0 } { $band < 4 } { incr band } {
  lassign [lane_span $band] lane_from lane_to
  set from [expr { max($lx, $lane_from + 3) }]
  set to [expr { min($ux, $lane_to - 3) }]
  set west [lindex $files [expr { 2 * $band }]]
  set east [lindex $files [expr { 2 * $band + 1 }]]
  fix_macro $west [snap_x $from] $ly MY
  fix_macro $east [snap_x [expr { $to - $file_width }]] $ly R0
}

# Partials from lane N on the north edge under lane N
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign [lane_span $lane] lane_from lane_to
  place_edge_pins [port_names p${lane}_*] north M5 [expr { max($lx, $lane_from) }] \
    [expr { min($ux, $lane_to) }] 0.096
}

# Drain and its control on the east edge, toward the output buffer
set east_pins [concat [port_names dr_valid dr_last dr_data*] \
  [port_names drain_start drain_tile* dr_credit gate_en]]
place_edge_pins $east_pins east M4 [expr { $ly + 1 }] [expr { $uy - 1 }] 0.096

# Clock, reset and scan on the south edge, the clock at the middle
set middle [expr { ($dlx + $dux) / 2.0 }]
place_edge_pins [port_names clk] south M5 [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] 0.096
place_edge_pins [port_names rst scan_en scan_in*] south M5 \
  [expr { $middle - 20 }] [expr { $middle - 1 }] 0.096
place_edge_pins [port_names scan_out*] south M5 \
  [expr { $middle + 1 }] [expr { $middle + 20 }] 0.096

check_pins_placed
