# Checks on a placed partition or top

source $::env(SCRIPTS_DIR)/load.tcl
set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# Load the database with both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
puts "Checking $::env(PLACED_ODB)"

# Record every query in the constraints that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Read the mode's constraints and check them
set sdc constraints/$::env(DESIGN_NAME).$::env(CHECK_MODE).sdc
puts "Reading $sdc"
read_sdc $sdc
foreach query $::unmatched {
  fail "$sdc: '$query' matches nothing"
}
# Leave out unconstrained endpoints in shift
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift every register behind a gate looks unclocked here. The
# functional mode checks the same endpoints with the gates open.
set checks {-multiple_clock -no_clock -loops -generated_clocks}
if { $::env(CHECK_MODE) ne "shift" } {
  lappend checks -unconstrained_endpoints
}
sta::redirect_string_begin
set clean [check_setup -verbose {*}$checks]
set report [sta::redirect_string_end]
if { $clean } {
  puts "$sdc: check_setup clean"
} else {
  fail "$sdc: check_setup\n$report"
}

# Check the macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "Checked [llength $macros] macros"

# Check that every supply pin is on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "[expr { $unconnected - 10 }] more supply pins are unconnected"
}
# Cells from global placement do not sit on the rails yet, so then only the
# grid itself and the fixed instances are checked.
set grid_args {}
if { $::env(PLACE_STAGE) eq "global" } {
  set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name {*}$grid_args -error_file \
    $::env(REPORTS_DIR)/grid_$net_name.rpt } message] } {
    fail "$net_name grid: $message"
  } else {
    puts "$net_name grid connected"
  }
}

if { $failures } {
  puts "Placement checks: $failures failed"
  exit 1
}
puts "Placement checks passed"
