# Lane floorplan: memories, fetch region and pins

source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [core_box] lx ly ux uy
set halo $::env(MACRO_ROWS_HALO_X)
lassign [master_size fakeram_256x128] aop_width aop_height
lassign [master_size fakeram_256x64] entry_width entry_height
lassign [master_size fakeram_32x46] pointer_width pointer_height

# Place the left-operand memory in the south-west corner beside the array
# Every fakeram has its pins on its west edge, so the memory on the west
# edge is mirrored to face the logic.
set aop [insts_of_master fakeram_256x128]
fix_macro $aop $lx [snap_track_up $ly] MY

# Place the entry memory in the south-east corner and stack the pointer
# memories above it, all beside the fetch unit
set entry [insts_of_master fakeram_256x64]
set entry_x [snap_x [expr { $ux - $entry_width }]]
set entry_y [snap_track_up $ly]
fix_macro $entry $entry_x $entry_y R0
set bottom [snap_track_up [expr { $entry_y + $entry_height + $halo }]]
foreach pointer [insts_of_master fakeram_32x46] {
  fix_macro $pointer [snap_x [expr { $ux - $pointer_width }]] $bottom R0
  set bottom [snap_track_up [expr { $bottom + $pointer_height + $halo }]]
}
set pointer_top $bottom

# Lower the density around the fetch unit to leave room for the B0 ECO
# The blockage is made soft afterwards, because the detailed placer takes a
# partial blockage as a full one and create_blockage drops -soft with a
# density. Global placement still keeps to the density.
set fetch_region [list [expr { ($lx + $ux) / 2.0 }] $ly [expr { $entry_x - $halo }] $pointer_top]
set fetch_blockage [create_blockage -region $fetch_region \
  -max_density $::env(FETCH_REGION_DENSITY)]
$fetch_blockage setSoft
puts "Fetch region $fetch_region at $::env(FETCH_REGION_DENSITY)% density"

# Lend pins on the north span of the side edges, above every memory
# Bit k of each port faces its partner in the neighbouring lane, so the
# east edge lists the inputs first and the west edge the outputs.
set lend_from [expr { max($ly + $aop_height, $pointer_top) + $halo }]
set lend_to [expr { $uy - $halo }]
set west_pins [concat \
  [port_names lw_req_o lw_rsp_valid_o lw_rsp_grant_o lw_rsp_group_o*] \
  [port_names lw_req_i lw_rsp_valid_i lw_rsp_grant_i lw_rsp_group_i*]]
set east_pins [concat \
  [port_names le_req_i le_rsp_valid_i le_rsp_grant_i le_rsp_group_i*] \
  [port_names le_req_o le_rsp_valid_o le_rsp_grant_o le_rsp_group_o*]]
place_edge_pins $west_pins west M4 $lend_from $lend_to 0.096
place_edge_pins $east_pins east M4 $lend_from $lend_to 0.096

# Load bus, job control and reports on the north edge
set north_pins [concat \
  [port_names ld_valid ld_sel* ld_addr* ld_data*] \
  [port_names job_start job_tile* job_active beat_start lend_en gate_override band_id* rst] \
  [port_names groups_made* scan_done issue_*]]
place_edge_pins $north_pins north M5 [expr { $lx + 2 }] [expr { $ux - 2 }] 0.096

# Scan, partial sums and the clock on the south edge between the memories,
# the clock amid the partials
set partials [port_names part_*]
set half [expr { [llength $partials] / 2 }]
set south_pins [concat [port_names scan_en scan_in* scan_out*] \
  [lrange $partials 0 [expr { $half - 1 }]] [port_names clk] \
  [lrange $partials $half end]]
place_edge_pins $south_pins south M5 [expr { $lx + $aop_width + $halo }] \
  [expr { $entry_x - $halo }] 0.096

check_pins_placed
