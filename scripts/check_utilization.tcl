# Partition utilization and channel check

set failures 0

proc pass { message } {
  puts "pass  $message"
}

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Limits of the specification's Floorplan section: utilization in percent,
# channel width in um
set limits [dict create spmm_lane 54 spmm_merger 53 channel 12]
if { [info exists ::env(LIMITS)] && $::env(LIMITS) ne "" } {
  set limits [dict merge $limits $::env(LIMITS)]
  puts "Limits overridden: $::env(LIMITS)"
}

# Read each level's database into a database of its own
set blocks [dict create]
foreach {level variable} {spmm_lane LANE_DB spmm_merger MERGER_DB spmm_tile TILE_DB} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    fail "$variable is not set"
    continue
  }
  set file $::env($variable)
  if { ![file readable $file] } {
    fail "cannot read $file"
    continue
  }
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail "$file holds no block"
    continue
  }
  set block [$chip getBlock]
  if { [$block getName] ne $level } {
    fail "$file holds [$block getName], not $level"
    continue
  }
  dict set blocks $level $block
}

proc microns { block dbu } {
  return [expr { double($dbu) / [$block getDbUnitsPerMicron] }]
}

proc area { block master } {
  return [expr { [microns $block [$master getWidth]] * [microns $block [$master getHeight]] }]
}

# Utilization: standard cells, taps and macros over the core
# Fill and decap cells (LEF class CORE SPACER in the kit) are left out. The
# fill step plugs every gap with them, so with them in, any finished core
# would read near 100%, and the specification's sizing counts only the cells,
# taps and memories.
puts "\nUtilization"
puts [format "%-12s %9s %9s %9s %9s %9s %7s %7s" level "core um2" "cells" "taps" \
  "macros" "fill" "util %" "limit"]
foreach level {spmm_lane spmm_merger} {
  if { ![dict exists $blocks $level] } {
    fail "$level: no database, utilization not measured"
    continue
  }
  set block [dict get $blocks $level]
  set core [$block getCoreArea]
  set core_area [expr { [microns $block [$core dx]] * [microns $block [$core dy]] }]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + [area $block $master] }]
    } elseif { $type eq "CORE_SPACER" } {
      set fill_area [expr { $fill_area + [area $block $master] }]
    } elseif { $type eq "CORE_WELLTAP" } {
      set tap_area [expr { $tap_area + [area $block $master] }]
    } else {
      set cell_area [expr { $cell_area + [area $block $master] }]
    }
  }
  if { $core_area <= 0 || $cell_area <= 0 } {
    fail "$level: core area $core_area um2 and cell area $cell_area um2, nothing to measure"
    continue
  }
  # Judge the figure as printed, to 0.01%
  set utilization [format %.2f [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
  set limit [dict get $limits $level]
  puts [format "%-12s %9.0f %9.0f %9.0f %9.0f %9.0f %7.2f %7s" $level $core_area \
    $cell_area $tap_area $macro_area $fill_area $utilization $limit]
  set results($level) [list $utilization $limit]
}
foreach level {spmm_lane spmm_merger} {
  if { [info exists results($level)] } {
    lassign $results($level) utilization limit
    if { $utilization <= $limit } {
      pass "$level utilization $utilization%, at most $limit%"
    } else {
      fail "$level utilization $utilization%, above $limit%"
    }
  }
}

# Facing sides of two boxes: the direction from a to b and the gap between
# them, where their spans overlap across it; empty if they don't face
proc facing { a b } {
  set y_overlap [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
  set x_overlap [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
  if { $y_overlap > 0 && $x_overlap > 0 } {
    return [list overlap 0]
  }
  if { $y_overlap > 0 && [$b xMin] >= [$a xMax] } {
    return [list east [expr { [$b xMin] - [$a xMax] }]]
  }
  if { $x_overlap > 0 && [$b yMin] >= [$a yMax] } {
    return [list north [expr { [$b yMin] - [$a yMax] }]]
  }
  return {}
}

# Does box c reach into the space between two facing boxes?
proc between { a b c direction } {
  if { $direction eq "east" } {
    set x0 [$a xMax]
    set x1 [$b xMin]
    set y0 [expr { max([$a yMin], [$b yMin]) }]
    set y1 [expr { min([$a yMax], [$b yMax]) }]
  } else {
    set y0 [$a yMax]
    set y1 [$b yMin]
    set x0 [expr { max([$a xMin], [$b xMin]) }]
    set x1 [expr { min([$a xMax], [$b xMax]) }]
  }
  return [expr { [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0 }]
}

# Channels between neighbouring partitions in the top
puts "\nChannels"
if { ![dict exists $blocks spmm_tile] } {
  fail "spmm_tile: no database, channels not measured"
} else {
  set block [dict get $blocks spmm_tile]
  set partitions {}
  set lanes {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { $master_name ni {spmm_lane spmm_merger} } {
      continue
    }
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      fail "[$inst getName] ($master_name) is not placed"
      continue
    }
    lappend partitions $inst
    if { $master_name eq "spmm_lane" } {
      lappend lanes $inst
    } else {
      set merger $inst
    }
  }
  if { [llength $lanes] != 4 || [llength $partitions] != 5 } {
    fail "[llength $lanes] lanes and [expr { [llength $partitions] - [llength $lanes] }]\
      mergers placed in spmm_tile, expected 4 and 1"
  }

  # Find every pair of partitions that face each other with nothing between
  set channels [dict create]
  foreach a $partitions {
    foreach b $partitions {
      if { $a eq $b } {
        continue
      }
      set side [facing [$a getBBox] [$b getBBox]]
      if { ![llength $side] } {
        continue
      }
      lassign $side direction gap
      if { $direction eq "overlap" } {
        if { [string compare [$a getName] [$b getName]] < 0 } {
          fail "[$a getName] overlaps [$b getName]"
        }
        continue
      }
      set clear 1
      foreach c $partitions {
        if { $c ne $a && $c ne $b && [between [$a getBBox] [$b getBBox] [$c getBBox] $direction] } {
          set clear 0
        }
      }
      if { $clear } {
        dict set channels [list [$a getName] [$b getName]] [list $direction $gap]
      }
    }
  }

  # Every lane faces the next lane east, and the merger faces every lane
  # above its span from the south
  set lanes [lsort -command { apply {{a b} {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $lanes]
  set expected {}
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    lappend expected [list [$west getName] [$east getName]]
  }
  if { [info exists merger] } {
    set merger_box [$merger getBBox]
    foreach lane $lanes {
      set lane_box [$lane getBBox]
      if { [$lane_box xMin] < [$merger_box xMax] && [$merger_box xMin] < [$lane_box xMax] } {
        lappend expected [list [$merger getName] [$lane getName]]
      }
    }
  }
  foreach pair $expected {
    if { ![dict exists $channels $pair] } {
      fail "no channel between [lindex $pair 0] and [lindex $pair 1]"
    }
  }

  # Compare in database units, so that the printed width decides
  set limit [dict get $limits channel]
  set limit_dbu [expr { round($limit * [$block getDbUnitsPerMicron]) }]
  dict for {pair channel} $channels {
    lassign $pair from to
    lassign $channel direction gap
    set message [format "%s stands %.3f um %s of %s" $to [microns $block $gap] $direction $from]
    if { $gap <= $limit_dbu } {
      pass "$message, at most $limit um"
    } else {
      fail "$message, wider than $limit um"
    }
  }
}

puts ""
if { $failures } {
  puts "check_utilization: $failures failed"
  exit 1
}
puts "check_utilization: all passed"
