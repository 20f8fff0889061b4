# Top power grid, M1 to M9 with supply pins on M9

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh above the partitions
# M8 and M9 carry no signals. The drop analysis puts each partition's
# current on one node at its supply pins' middle, so the mesh has to spread
# about 120 mA from a point at the merger. At straps of 1.088 um on M7
# every 10.8 um (run top-1) the merger's node dropped 2.99% on VSS (run
# release-3), and those straps are wider than the deck's 640 nm. With
# other straps on the same layout (run grid-1) the drop followed how near
# the straps came to that node more than their metal: 0.544 um every 5.4 um
# read 3.44%. M7 at 0.608 um (19 times the minimum width; the deck bars
# even multiples of 32 nm up to 640) in a pair every 2.7 um, and M8 every
# 5.4 um, read 2.03% on VSS and 1.19% on VDD.
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.48 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts above M6 as the deck requires
# pdngen's default via arrays break V6 spacing between M6 and M7, and the
# wire rules between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the top's M7 straps to the partitions' M6 supply pins
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [[$inst getMaster] getName]
  }
}
# The straps stop 0.5 um inside the rows' halo, so that the last row's
# rails keep their vias. Cut at the halo's edge itself, the straps missed the
# rail on that edge, which was fed from its ends alone along the merger
# (11.7% of drop at a clock buffer below it).
set halo [expr { $::env(MACRO_ROWS_HALO_X) - 0.5 }]
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [lsort -unique $partitions] -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
