# Partition power grid, M1 to M6 with supply pins on M6

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply pins to straps of their own
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
# The core straps run to 0.5 um from each memory, inside the rows' 2 um halo.
# Cut at the rows' halo, they left the rail on the halo's edge without vias
# and the row ends beside a memory up to 4.4 um from a strap, and those thin
# rails dropped up to 0.97% at clock and hold buffers (run release-1).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo {0.5 0.5 0.5 0.5}

# Strap the memories at a fifth of the core pitch
# With the core straps alone a pointer memory, 6 um wide, met one strap of
# each net, and its 1 mW dropped 1.04% at its pins against the partition's
# 0.5% share.
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Strap the ends of the rows beside each memory
# The rows stop at the memories' 2 um halo, so the last core strap can stand
# up to a pitch short of a row's end, where each memory's clock buffer sits.
# There the merger's rails dropped 1.01% (run closure-2). A strap of each net
# at every such row end took that to 0.36% on the same layout.
set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set halo $::env(MACRO_ROWS_HALO_X)
set row_ends {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend row_ends [expr { [ord::dbu_to_microns [$box xMin]] - $halo - 0.9 }] \
      [expr { [ord::dbu_to_microns [$box xMax]] + $halo + 0.05 }]
  }
}
foreach x [lsort -real -unique $row_ends] {
  if { $x > $core_lx + 0.2 && $x < $core_ux - 1.0 } {
    foreach first {POWER GROUND} shift {0 0.4} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [expr { $x - $core_lx + $shift }] -number_of_straps 1 -starts_with $first
    }
  }
}
