# SLVT share check

set failures 0

proc pass { message } {
  puts "pass  $message"
}

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Limit of the specification, in percent of the standard cells
set limit 32
if { [info exists ::env(LIMIT)] && $::env(LIMIT) ne "" } {
  set limit $::env(LIMIT)
  puts "Limit overridden: $limit%"
}

# Count each level's standard cells
# Taps, fill and decap are physical only and left out, so that the share
# doesn't depend on how much of the core the fill step plugged.
set counts [dict create]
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
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr instances([$master getName])
      continue
    }
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  dict set counts $level [list $cells $slvt]
}

# The whole tile, with each partition counted once for every instance
if { [dict size $counts] == 3 } {
  set lanes [expr { [info exists instances(spmm_lane)] ? $instances(spmm_lane) : 0 }]
  set mergers [expr { [info exists instances(spmm_merger)] ? $instances(spmm_merger) : 0 }]
  if { $lanes != 4 || $mergers != 1 } {
    fail "spmm_tile holds $lanes lanes and $mergers mergers, expected 4 and 1"
  }
  set cells 0
  set slvt 0
  foreach {level copies} [list spmm_tile 1 spmm_lane $lanes spmm_merger $mergers] {
    lassign [dict get $counts $level] level_cells level_slvt
    incr cells [expr { $copies * $level_cells }]
    incr slvt [expr { $copies * $level_slvt }]
  }
  dict set counts "tile, $lanes lanes" [list $cells $slvt]
} else {
  fail "the whole tile is not counted, as a level is missing"
}

# Share by level and for the tile
puts [format "\n%-18s %8s %8s %8s" level cells SLVT "share %"]
set shares [dict create]
dict for {name figures} $counts {
  lassign $figures cells slvt
  set share [expr { $cells ? 100.0 * $slvt / $cells : 0.0 }]
  dict set shares $name $share
  puts [format "%-18s %8d %8d %8.2f" $name $cells $slvt $share]
}
dict for {name share} $shares {
  if { [lindex [dict get $counts $name] 0] == 0 } {
    fail "$name has no standard cells"
  } elseif { [format %.2f $share] <= $limit } {
    pass [format "%s SLVT share %.2f%%, at most %s%%" $name $share $limit]
  } else {
    fail [format "%s SLVT share %.2f%%, above %s%%" $name $share $limit]
  }
}

puts ""
if { $failures } {
  puts "check_slvt: $failures failed"
  exit 1
}
puts "check_slvt: all passed"
