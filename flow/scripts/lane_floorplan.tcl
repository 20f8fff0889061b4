# Lane floorplan: memories, fetch region and pins

source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [core_box] lx ly ux uy
set halo $::env(MACRO_ROWS_HALO_X)
lassign [master_size fakeram_256x128] aop_width aop_height
lassign [master_size fakeram_256x64] entry_width entry_height
lassign [master_size fakeram_32x46] pointer_width pointer_height

# Place the left-operand memory in the south-west corner beside the array
# Every fakeram has its pins on its west edge, so the memories on the west
# edge are mirrored to face the logic.
set aop [insts_of_master fakeram_256x128]
fix_macro $aop $lx $ly MY

# Stack the pointer memories in the north-west corner beside the fetch unit
set top $uy
foreach pointer [insts_of_master fakeram_32x46] {
  set y [snap_y [expr { $top - $pointer_height }]]
  fix_macro $pointer $lx $y MY
  set top $y
}
set pointer_bottom $top

# Place the entry memory in the north-east corner
set entry [insts_of_master fakeram_256x64]
set entry_x [snap_x [expr { $ux - $entry_width }]]
set entry_y [snap_y [expr { $uy - $entry_height }]]
fix_macro $entry $entry_x $entry_y R0

# Lower the density around the fetch unit to leave room for the B0 ECO
# The blockage is made soft afterwards, because the detailed placer takes a
# partial blockage as a full one and create_blockage drops -soft with a
# density. Global placement still keeps to the density.
set fetch_region [list [expr { $lx + $pointer_width + $halo }] $entry_y \
  [expr { $entry_x - $halo }] $uy]
set fetch_blockage [create_blockage -region $fetch_region \
  -max_density $::env(FETCH_REGION_DENSITY)]
$fetch_blockage setSoft
puts "Fetch region $fetch_region at $::env(FETCH_REGION_DENSITY)% density"

# Lend pins on the span of the side edges that no memory covers
# Bit k of each port faces its partner in the neighbouring lane, so the
# east edge lists the inputs first and the west edge the outputs.
set lend_from [expr { $ly + $aop_height + $halo }]
set lend_to [expr { min($pointer_bottom, $entry_y) - $halo }]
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

# Scan, partial sums and the clock on the south edge, the clock amid the partials
set partials [port_names part_*]
set half [expr { [llength $partials] / 2 }]
set south_pins [concat [port_names scan_en scan_in* scan_out*] \
  [lrange $partials 0 [expr { $half - 1 }]] [port_names clk] \
  [lrange $partials $half end]]
place_edge_pins $south_pins south M5 [expr { $lx + $aop_width + $halo }] \
  [expr { $ux - 2 }] 0.096

check_pins_placed
