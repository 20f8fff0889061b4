# Floorplan procedures

# Instances of one master, by name order
proc insts_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { first second } {
  return [string compare -nocase [$first getName] [$second getName]]
}

# Block terminals whose names match any pattern, in bus order
proc port_names { args } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if { [string match $pattern $name] } {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Core box in microns: {lx ly ux uy}
proc core_box { } {
  set box [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc die_box { } {
  set box [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Macro size in microns, as placed in orientation R0
proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]]]
}

# Round down to the site grid (x) or the row grid (y) from the core origin
proc snap_x { x } {
  lassign [core_box] lx
  return [expr { $lx + floor(($x - $lx) / 0.054 + 1e-6) * 0.054 }]
}

proc snap_y { y } {
  lassign [core_box] lx ly
  return [expr { $ly + floor(($y - $ly) / 0.27 + 1e-6) * 0.27 }]
}

proc snap_y_up { y } {
  lassign [core_box] lx ly
  return [expr { $ly + ceil(($y - $ly) / 0.27 - 1e-6) * 0.27 }]
}

# Round a macro's coordinate up to the M4 and M5 track pitch
# The memories' and partitions' pins are on M4 and M5, whose tracks repeat
# every 0.048 um from the die's origin. A macro at an odd multiple of
# 0.024 um puts every pin half a track off, and detailed routing then finds
# no path into them (DRT-0255).
proc snap_track_up { value } {
  return [expr { ceil($value / 0.048 - 1e-6) * 0.048 }]
}

# Place a macro with its lower left corner at x y and fix it
proc fix_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# Spread pins along one edge of the die, from one coordinate to another
# (y on west and east, x on north and south), at least min_pitch apart.
proc place_edge_pins { names edge layer from to min_pitch } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch [expr { ($to - $from) / double($count) }]
  if { $pitch < $min_pitch } {
    utl::error FLW 901 "[llength $names] pins do not fit on the $edge edge\
      from $from to $to at a pitch of $min_pitch um"
  }
  lassign [die_box] dlx dly dux duy
  set position [expr { $from + $pitch / 2.0 }]
  foreach name $names {
    switch $edge {
      west { set location [list $dlx $position]; set size {0.240 0.024} }
      east { set location [list $dux $position]; set size {0.240 0.024} }
      south { set location [list $position $dly]; set size {0.024 0.240} }
      north { set location [list $position $duy]; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  puts [format "Placed %d pins on the %s edge (%s) from %.2f to %.2f" \
    $count $edge $layer $from $to]
}

# Stop when a port was left out of the pin lists
proc check_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ne "NONE" } {
        set placed 1
      }
    }
    if { !$placed } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] } {
    utl::error FLW 902 "Ports without a pin: [join $missing { }]"
  }
  puts "Every port has a pin"
}
