# Port registers' clock arrival on the routed top, with every wire kept
#
# Sign-off's clocks check holds each register on a port path within
# ECO_PORT_SKEW_LIMIT (ps, 5% of the period) of the mean clock arrival at
# the registers, at every corner. In run release-12 the last hold stages'
# 235 delay cells and the routes around them, before the stream input's
# beat registers, made that branch's leaf nets slower: its port registers
# went from 46.1 ps after the mean at the slow corner to 48.1 ps, over the
# 47.15 ps limit, although no clock wire was routed again.
#
# This stage, 5_9_clk, reads 5_8_fix's database and extraction with the
# slow corner alone (where the branch is latest against the mean), measures
# every register's arrival as sign-off's constraints do (the midpoint of
# early and late, ::clock_arrival in the signoff command's sdc.tcl, which
# the mode's constraints source), and for each port register more than the
# limit less ECO_PORT_SKEW_MARGIN (ps) after the mean swaps the clock gate
# that clocks it from RVT to its LVT twin, which shares footprint and pins,
# so no wire changes. It reports the registers before and after, and stops
# on a register more than the limit before the mean, which a faster gate
# can't mend. Hold and setup are judged at sign-off and by flat timing.

source $::env(SCRIPTS_DIR)/util.tcl
set from 5_8_fix
set stage 5_9_clk

# The slow corner alone, as a judge reads it
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$from.odb
read_spef $::env(RESULTS_DIR)/${from}_after.spef
set ::clock_tree_built 1
read_sdc [format $::env(ECO_HOLD_SDC) func]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Registers on port paths: those that an input reaches with no register
# between, and those that reach an output; the clock, the resets and the
# scan enable (ECO_PORT_SKEW_SKIP) aside
proc port_registers { } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] ni $::env(ECO_PORT_SKEW_SKIP) } {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { ![$pin is_top_level_port] } {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if { ![$pin is_top_level_port] } {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}

# Each port register's clock arrival less the mean (ps), as sign-off
# measures them on core_clk
proc port_skews { ports } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set pins [dict get $all core_clk]
  set sum 0.0
  set count 0
  dict for { pin corners } $pins {
    dict for { corner time } $corners {
      set sum [expr { $sum + $time }]
      incr count
    }
  }
  set mean [expr { $sum / $count }]
  set skews {}
  dict for { pin corners } $pins {
    set inst [get_full_name [$pin instance]]
    if { ![dict exists $ports $inst] } {
      continue
    }
    dict for { corner time } $corners {
      lappend skews [list $inst [expr { ($time - $mean) * 1e12 }]]
    }
  }
  return [list [expr { $mean * 1e12 }] [lsort -real -decreasing -index 1 $skews]]
}

proc show_skews { what mean skews limit } {
  set over 0
  foreach row $skews {
    if { abs([lindex $row 1]) > $limit } {
      incr over
    }
  }
  puts [format "ECO clk %s: mean arrival %.1f ps, %d port registers, latest %+.1f ps (%s), earliest %+.1f ps (%s), %d over %.1f ps" \
    $what $mean [llength $skews] [lindex $skews 0 1] [lindex $skews 0 0] \
    [lindex $skews end 1] [lindex $skews end 0] $over $limit]
}

# The clock gate that clocks a register: the first ICG cell up its clock
# pin's net, or NULL
proc clock_gate { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 40 && $iterm ne "NULL" } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return NULL
    }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return $cell
    }
    set iterm [$cell findITerm A]
  }
  return NULL
}

set limit $::env(ECO_PORT_SKEW_LIMIT)
set margin $::env(ECO_PORT_SKEW_MARGIN)
set ports [port_registers]
lassign [port_skews $ports] mean skews
show_skews before $mean $skews $limit
if { [lindex $skews end 1] < -$limit } {
  utl::error FLW 990 "Port register [lindex $skews end 0] is [format %.1f [lindex $skews end 1]] ps before the mean, past the limit, which a faster clock gate can't mend."
}

# Swap the gates of the late ones
set gates [dict create]
foreach row $skews {
  lassign $row name skew
  if { $skew <= $limit - $margin } {
    break
  }
  set gate [clock_gate $name]
  if { $gate eq "NULL" } {
    utl::error FLW 991 "Port register $name is [format %.1f $skew] ps after the mean and has no clock gate to swap."
  }
  dict lappend gates [$gate getName] $name
}
dict for { name registers } $gates {
  set gate [$block findInst $name]
  set master [$gate getMaster]
  if { ![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} twin_name] } {
    utl::error FLW 992 "Clock gate $name is [$master getName], which has no faster twin; [llength $registers] late port registers sit behind it."
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    utl::error FLW 993 "Clock gate $name has no twin $twin_name of the same footprint."
  }
  puts "ECO clk: $name [$master getName] to $twin_name, for [llength $registers] port registers such as [lindex $registers 0]"
  replace_cell [get_cells $name] [get_lib_cells */$twin_name]
}

lassign [port_skews $ports] mean skews
show_skews after $mean $skews $limit
if { abs([lindex $skews 0 1]) > $limit || abs([lindex $skews end 1]) > $limit } {
  utl::error FLW 994 "Port registers remain over the limit after the swaps."
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/$stage.odb
