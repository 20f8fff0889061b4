# Floorplan and scan check
#
# Usage: LEVEL=spmm_lane DATABASE=placed.odb SETTINGS=config.mk \
#   openroad -exit scripts/check_floorplan.tcl

foreach name {LEVEL DATABASE SETTINGS} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set settings_file $::env(SETTINGS)
set failures 0

proc pass { message } {
  puts "pass  $message"
}

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc expect { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    fail $message
  }
}

# Targets of the specification's Floorplan and Scan sections
set targets [dict create \
  spmm_lane [dict create utilization 54 max_layer M6 supply_layers {M6} \
    chains 4 partition 1] \
  spmm_merger [dict create utilization 53 max_layer M6 supply_layers {M6} \
    chains 4 partition 1] \
  spmm_tile [dict create utilization {} max_layer M7 supply_layers {M8 M9} \
    chains 2 partition 0]]
set pin_sides [dict create \
  spmm_lane {ld_* north part_* south lw_* west le_* east} \
  spmm_merger {p?_* north dr_* east} \
  spmm_tile {s_axis_* west m_axis_* east s_axil_* north axil_phase north \
    core_clk south core_rst_n south axil_rst_n south scan_* south}]
if { ![dict exists $targets $level] } {
  puts "Unknown level $level"
  exit 2
}
set target [dict get $targets $level]

# Read the flow's settings
puts "Reading $settings_file"
set settings [dict create]
set file [open $settings_file]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Routing layers
puts "\nRouting layers"
set max_layer [dict get $target max_layer]
expect { [setting MAX_ROUTING_LAYER] eq $max_layer } \
  "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], target $max_layer"
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $max_level } {
        incr high_pins
      }
    }
  }
}
expect { $high_pins == 0 } "$high_pins signal pins above $max_layer"
set supply_layers [dict get $target supply_layers]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "no $net_name net"
    continue
  }
  set wire_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        lappend wire_layers [[$box getTechLayer] getName]
      }
    }
  }
  set wire_layers [lsort -unique $wire_layers]
  set top_level 0
  foreach layer_name $wire_layers {
    set top_level [expr { max($top_level, [[$tech findLayer $layer_name] getRoutingLevel]) }]
  }
  set top_supply [lindex $supply_layers end]
  expect { $top_level == [[$tech findLayer $top_supply] getRoutingLevel] } \
    "$net_name straps reach [lindex [lsort -dictionary $wire_layers] end], target $top_supply"
  foreach layer_name $supply_layers {
    expect { $layer_name in $wire_layers } "$net_name has straps on $layer_name"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  expect { $pin_layers eq [list $top_supply] } \
    "$net_name pins on [join $pin_layers { }], target $top_supply"
}
if { [dict get $target partition] } {
  expect { [setting SUPPLY_PIN_LAYER] eq "M6" } \
    "SUPPLY_PIN_LAYER is [setting SUPPLY_PIN_LAYER], target M6"
}

# Utilization: cells, taps and macros over the core
puts "\nUtilization"
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} } {
    continue
  }
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "core %.0f um2, cells and taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area $utilization]
set final_target [dict get $target utilization]
if { $final_target ne "" } {
  # A placed database lies below the target by what the tree and the
  # repairs still add (the core sizing allows for 12% of the cell area).
  set allowance [expr { 100.0 * 0.12 * $cell_area / $core_area }]
  expect { $utilization <= $final_target + 1.0 \
    && $utilization >= $final_target - $allowance - 3.0 } \
    [format "utilization %.1f%% within %.1f%% to %.1f%% on the way to %d%%" \
      $utilization [expr { $final_target - $allowance - 3.0 }] \
      [expr { $final_target + 1.0 }] $final_target]
}

# Macros: orientation, pins facing the logic, and keep-outs
puts "\nMacros"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && $x0 < [$box xMax] \
    && [$box yMin] < $y1 && $y0 < [$box yMax] }]
}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if { [string match spmm_* $master_name] } {
    expect { $orientation eq "R0" } "$name ($master_name) in $orientation, target R0"
    continue
  }
  expect { $orientation in {R0 MY} } "$name ($master_name) in $orientation"

  # The memories have their pins on the west edge in R0
  set depth [ord::microns_to_dbu 10]
  if { $orientation eq "R0" } {
    set front [list [expr { [$box xMin] - $depth }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr { [$box xMax] + $depth }] [$box yMax]]
  }
  lassign $front x0 y0 x1 y1
  set clear [expr { $x0 >= [$core xMin] && $x1 <= [$core xMax] }]
  foreach other $macros {
    if { $other ne $inst && [overlaps [$other getBBox] $x0 $y0 $x1 $y1] } {
      set clear 0
    }
  }
  expect { $clear } "$name pins face 10 um of logic"

  # No row may reach into the halo
  set cut 1
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] [expr { [$box xMin] - $halo + 1 }] \
      [expr { [$box yMin] - $halo + 1 }] [expr { [$box xMax] + $halo - 1 }] \
      [expr { [$box yMax] + $halo - 1 }]] } {
      set cut 0
    }
  }
  expect { $cut } "$name keeps a [setting MACRO_ROWS_HALO_X] um halo free of rows"
}
if { $level eq "spmm_lane" } {
  set fetch_blockages 0
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
      incr fetch_blockages
      set density [$blockage getMaxDensity]
    }
  }
  expect { $fetch_blockages == 1 && $density == [setting FETCH_REGION_DENSITY] } \
    "one region of lower density around the fetch unit"
}

# Pin sides
puts "\nPins"
set die [$block getDieArea]
proc pin_edge { bterm } {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set distances [list \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
  set nearest ""
  set least ""
  foreach {edge distance} $distances {
    if { $least eq "" || $distance < $least } {
      set least $distance
      set nearest $edge
    }
  }
  return $nearest
}
foreach {pattern side} [dict get $pin_sides $level] {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    incr count
    if { [llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $side } {
      lappend wrong [$bterm getName]
    }
  }
  expect { $count > 0 && [llength $wrong] == 0 } \
    "$count pins $pattern on the $side edge[expr { [llength $wrong] ? ", not [lrange $wrong 0 4]" : "" }]"
}
if { $level eq "spmm_lane" } {
  foreach {pattern side} {lw_* west le_* east} {
    set covered 0
    foreach bterm [$block getBTerms] {
      if { ![string match $pattern [$bterm getName]] } {
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      foreach inst $macros {
        set macro_box [$inst getBBox]
        set beside [expr { $side eq "west" ? [$macro_box xMin] <= [$core xMin] \
          : [$macro_box xMax] >= [$core xMax] }]
        if { $beside && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax] } {
          incr covered
        }
      }
    }
    expect { $covered == 0 } "$pattern pins on a span of the $side edge that no macro covers"
  }
}

# Scan: flops, chains and enables
puts "\nScan"
proc transparent { inst } {
  return [regexp {^(BUF|INV|HB)\w*_ASAP7} [[$inst getMaster] getName]]
}
# Source net of a pin, looking back through buffers and inverters
proc source_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [transparent [$iterm getInst]] } {
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] } {
          return [source_net [$input getNet]]
        }
      }
    }
  }
  return $net
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  } elseif { [string match DFFHQN* $master_name] } {
    incr plain_flops
  }
}
expect { [llength $scan_flops] > 0 } "[llength $scan_flops] scan flops"
expect { $plain_flops == 0 } "$plain_flops plain DFFHQN flops left"

set scan_enable [[$block findBTerm scan_en] getNet]
set off_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match SDFH* $master_name] && ![string match ICG* $master_name] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if { $net eq "NULL" || [source_net $net] ne $scan_enable } {
    incr off_enable
  }
}
expect { $off_enable == 0 } "every scan flop and clock gate has SE on scan_en ($off_enable not)"

set chain_count [dict get $target chains]
expect { [setting SCAN_CHAINS] == $chain_count } \
  "SCAN_CHAINS is [setting SCAN_CHAINS], target $chain_count"
# Driver of a net, looking back through buffers and inverters
proc driver { net } {
  set net [source_net $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return ""
}
# Walk each chain back from its scan_out port to scan_in or, in the top, to
# the partitions' chain that the RTL joins to the same port.
set splice_ports [expr { [dict exists $settings SCAN_SPLICE_PORTS] ? \
  [dict get $settings SCAN_SPLICE_PORTS] : "" }]
set chained [dict create]
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr { [llength $splice_ports] ? [lindex $splice_ports $chain] : $chain }]
  set output [$block findBTerm "scan_out\[$port\]"]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    fail "chain $chain has no scan_out\[$port\]"
    continue
  }
  set net [$output getNet]
  set length 0
  set start ""
  while { $length <= [llength $scan_flops] } {
    set source [driver $net]
    if { $source eq "" } {
      break
    }
    if { [string match *dbBTerm $source] } {
      set start [$source getName]
      break
    }
    set inst [$source getInst]
    if { [[$inst getMaster] isBlock] } {
      set start "[$inst getName]/[[$source getMTerm] getName]"
      break
    }
    if { ![string match SDFH* [[$inst getMaster] getName]] || [[$source getMTerm] getName] ne "QN" } {
      break
    }
    if { [dict exists $chained [$inst getName]] } {
      fail "chain $chain meets [$inst getName] twice"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm SI] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  set expected [expr { [llength $splice_ports] ? "a partition's scan_out" : "scan_in\[$port\]" }]
  set ended [expr { [llength $splice_ports] ? [string match */scan_out* $start] : $start eq "scan_in\[$port\]" }]
  expect { $ended } "chain $chain runs from $expected through $length flops to scan_out\[$port\] (starts at '$start')"
  lappend lengths $length
}
expect { [dict size $chained] == [llength $scan_flops] } \
  "[dict size $chained] of [llength $scan_flops] scan flops are in a chain"
if { [llength $lengths] } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  expect { $longest - $shortest <= 1 } "chain lengths $shortest to $longest"
}
if { [dict exists $settings SCAN_EXCLUDE] } {
  set excluded [dict get $settings SCAN_EXCLUDE]
  set scanned_synchronizers 0
  foreach inst $scan_flops {
    if { [string match *$excluded* [$inst getName]] } {
      incr scanned_synchronizers
    }
  }
  expect { $scanned_synchronizers == 0 } "no synchronizer flop ($excluded) in a chain"
}

puts ""
if { $failures } {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
