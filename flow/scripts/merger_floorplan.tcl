# Merger floorplan: result files and pins

source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

lassign [core_box] lx ly ux uy
lassign [die_box] dlx dly dux duy
lassign [master_size fakeregfile_64x64] file_width file_height

# Band b owns the b-th quarter of the core
set band_width [expr { ($ux - $lx) / 4.0 }]
proc band_span { band } {
  lassign [core_box] lx ly ux uy
  set width [expr { ($ux - $lx) / 4.0 }]
  return [list [expr { $lx + $band * $width }] [expr { $lx + ($band + 1) * $width }]]
}

# Place each band's two files against the south edge at the ends of its
# span, facing each other across the band's accumulate logic
# Every file has its pins on its west edge, so the west file of a pair is
# mirrored. Neighbouring bands' files stand back to back, so no sliver of
# rows is left between them.
set files [insts_of_master fakeregfile_64x64]
for { set band 0 } { $band < 4 } { incr band } {
  lassign [band_span $band] from to
  set west [lindex $files [expr { 2 * $band }]]
  set east [lindex $files [expr { 2 * $band + 1 }]]
  fix_macro $west [snap_x $from] [snap_track_up $ly] MY
  fix_macro $east [snap_x [expr { $to - $file_width }]] [snap_track_up $ly] R0
}

# Partials from lane N on the north edge over band N, each lane's valid, band,
# row and tile at the end of its span nearest the middle of the strip
# Every band steers on all four lanes' tags, so their registers stand in the
# middle. Placed at the outer end of a span, p0_band ran 65 um from its pin
# to its register behind a hold buffer and missed setup (run release-1).
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign [band_span $lane] from to
  set tags [port_names p${lane}_valid p${lane}_band* p${lane}_row* p${lane}_tile*]
  set data [port_names p${lane}_data*]
  if { $lane < 2 } {
    set pins [concat $data $tags]
  } else {
    set pins [concat [lreverse $tags] $data]
  }
  place_edge_pins $pins north M5 $from $to 0.096
}

# Drain and its control on the east edge, toward the output buffer
set east_pins [concat [port_names dr_valid dr_last dr_data*] \
  [port_names drain_start drain_tile* dr_credit gate_en]]
place_edge_pins $east_pins east M4 [expr { $ly + 1 }] [expr { $uy - 1 }] 0.096

# Clock, reset and scan on the south edge under band 1's logic
# The middle of the edge is covered by the files of bands 1 and 2.
lassign [band_span 1] from to
set middle [expr { ($from + $to) / 2.0 }]
place_edge_pins [port_names clk] south M5 [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] 0.096
place_edge_pins [port_names rst scan_en scan_in*] south M5 \
  [expr { $from + $file_width + 2 }] [expr { $middle - 1 }] 0.096
place_edge_pins [port_names scan_out*] south M5 \
  [expr { $middle + 1 }] [expr { $to - $file_width - 2 }] 0.096

check_pins_placed
