# Clock insertion and skew, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/cts_util.tcl
set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# A memory clock pin may arrive at most 30 ps ahead of the mean of its
# branch's flops. An earlier memory launches its outputs early into flops
# whose clock comes later, and every ps of that needs hold buffers.
set early_limit_ps 30

# Read one corner only
set corner $::env(CLOCK_CORNER)
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
puts "Clock report for $::env(DESIGN_NAME) at the $corner corner: $::env(CLOCK_DATABASE)"

# Time with the flow's constraints and propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { [env_var_exists_and_non_empty CLOCK_SPEF] } {
  read_spef $::env(CLOCK_SPEF)
  puts "Parasitics from $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Parasitics estimated from placement, clock wires on M5"
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc summary { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $low $high $mean [expr { $high - $low }]]
}

# Group the registers' clock latencies by clock and branch
# A latency is midway between the early and late arrival of the register's
# active edge, as sign-off counts it for port budgets.
set branch_of_net [dict create]
set branches [dict create]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net_name [[$iterm getNet] getName]
    if { ![dict exists $branch_of_net $net_name] } {
      dict set branch_of_net $net_name [cts_branch $iterm]
    }
    set branch [dict get $branch_of_net $net_name]
    dict lappend branches [list $clock $branch] [ps [lindex $corners 1]]
  }
}
if { [dict size $branches] == 0 } {
  fail "no register has a propagated clock"
}

# Print the registers' table, the ungated branches first
puts ""
puts [format "%-10s %-52s %9s %8s %8s %8s %8s" clock branch registers "min ps" "max ps" \
  "mean ps" "skew ps"]
set keys [lsort -command { apply { { first second } {
  set first_port [string match "* (port)" [lindex $first 1]]
  set second_port [string match "* (port)" [lindex $second 1]]
  if { $first_port != $second_port } {
    return [expr { $second_port - $first_port }]
  }
  return [string compare $first $second]
} } } [dict keys $branches]]
foreach key $keys {
  set values [dict get $branches $key]
  lassign [summary $values] low high mean skew
  puts [format "%-10s %-52s %9d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
    $low $high $mean $skew]
}
dict for {clock pins} $latencies {
  set values {}
  dict for {pin corners} $pins {
    lappend values [ps [lindex $corners 1]]
  }
  lassign [summary $values] low high mean skew
  puts [format "%-10s %-52s %9d %8.1f %8.1f %8.1f %8.1f" $clock "(all)" [llength $values] \
    $low $high $mean $skew]
}

# Compare each memory clock pin with the flops of its branch
set memories [cts_memories]
if { [llength $memories] } {
  puts ""
  puts "Memory clock pins against their branch's flops (early limit $early_limit_ps ps)"
  puts [format "%-36s %-10s %-30s %10s %10s %8s" pin clock branch "arrival ps" \
    "branch ps" "early ps"]
}
foreach inst $memories {
  foreach iterm [cts_clock_iterms $inst] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [$iterm getNet] eq "NULL" } {
      fail "$name is unconnected"
      continue
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if { [dict size $arrivals] == 0 } {
      fail "$name has no clock"
      continue
    }
    set branch [cts_branch $iterm]
    dict for {clock corners} $arrivals {
      set arrival [ps [lindex $corners 1]]
      set key [list $clock $branch]
      if { ![dict exists $branches $key] } {
        fail "$name is on $branch of $clock, which clocks no flop"
        continue
      }
      lassign [summary [dict get $branches $key]] low high mean
      set early [expr { $mean - $arrival }]
      puts [format "%-36s %-10s %-30s %10.1f %10.1f %8.1f" $name $clock $branch $arrival \
        $mean $early]
      if { $early > $early_limit_ps } {
        fail "$name is clocked [format %.1f $early] ps ahead of its branch's flops"
      }
    }
  }
}

# Compare each partition's registers with the top's
# A partition's registers see the clock at its pin plus the insertion inside,
# which its view's clock tree paths give (zero for a view with ideal clocks).
set partitions [cts_partitions]
if { [llength $partitions] } {
  puts ""
  puts "Partition clock pins against the top's registers"
  puts [format "%-24s %-10s %10s %12s %12s %10s %10s" pin clock "arrival ps" \
    "inside ps" "registers ps" "top ps" "late ps"]
}
foreach inst $partitions {
  foreach iterm [cts_clock_iterms $inst] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [$iterm getNet] eq "NULL" } {
      fail "$name is unconnected"
      continue
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if { [dict size $arrivals] == 0 } {
      fail "$name has no clock"
      continue
    }
    set inside [ps [cts_partition_insertion [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] $corner]]
    dict for {clock corners} $arrivals {
      set arrival [ps [lindex $corners 1]]
      set values {}
      dict for {pin pin_corners} [dict get $latencies $clock] {
        lappend values [ps [lindex $pin_corners 1]]
      }
      lassign [summary $values] low high mean
      puts [format "%-24s %-10s %10.1f %12.1f %12.1f %10.1f %10.1f" $name $clock $arrival \
        $inside [expr { $arrival + $inside }] $mean [expr { $arrival + $inside - $mean }]]
    }
  }
}

# Check the selection loop's branch
if { [env_var_exists_and_non_empty LOOP_REGISTERS] } {
  puts ""
  set gated [cts_check_loop_registers $::env(LOOP_REGISTERS) 1]
  if { $gated } {
    fail "$gated selection loop registers are behind a clock gate"
  }
}

puts ""
if { $failures } {
  puts "Clock report: $failures failures"
  exit 1
}
puts "Clock report: no failures"
