# Flat timing of the tile

set failures 0

proc pass { message } {
  puts "pass  $message"
}

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc stop { message } {
  puts "FAIL  $message"
  puts "flat_timing: stopped, nothing timed"
  exit 2
}

# Run a command, print what it reports up to 20 warnings, and return the report
proc captured { command } {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $command } result]
  set report [sta::redirect_string_end]
  set shown 0
  set hidden 0
  foreach line [split [string trimright $report \n] \n] {
    if { [string match Warning* $line] && [incr shown] > 20 } {
      incr hidden
      continue
    }
    puts $line
  }
  if { $hidden } {
    puts "($hidden more warnings)"
  }
  if { $code } {
    stop "$command: $result"
  }
  return $report
}

# Fail on every warning that a command reports
proc warnings { what report } {
  set lines [regexp -all -inline -line {^Warning.*$} $report]
  if { [llength $lines] } {
    fail "$what: [llength $lines] warnings, such as [lindex $lines 0]"
  }
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  stop "$name is not set"
}

set mode [setting MODE]
set corner [setting CORNER]
set development [expr { [info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT) eq "1" }]
set sdc_file [setting SDC constraints/spmm_tile.$mode.sdc]
if { $mode ni {func shift} || $corner ni {slow fast} } {
  stop "MODE must be func or shift and CORNER slow or fast, not $mode and $corner"
}
puts "flat_timing: mode $mode, corner $corner"
if { $development } {
  puts "flat_timing: development run, without parasitics and with ideal clocks"
}

# Partitions by instance
set partitions {u_lane0 spmm_lane u_lane1 spmm_lane u_lane2 spmm_lane
  u_lane3 spmm_lane u_merger spmm_merger}
set levels {top lane merger}

# Check that every input exists
set liberty_files [setting LIBERTY]
set inputs [concat $liberty_files [list $sdc_file]]
foreach level $levels {
  set netlist($level) [setting [string toupper $level]_NETLIST]
  lappend inputs $netlist($level)
  if { !$development } {
    set spef($level) [setting [string toupper $level]_SPEF]
    lappend inputs $spef($level)
  }
}
set missing 0
foreach file $inputs {
  if { ![file readable $file] } {
    puts "FAIL  cannot read $file"
    incr missing
  }
}
if { $missing } {
  stop "$missing input files missing"
}

# Read the corner's libraries
# The kit's libraries repeat warning 1212 (timing group from an output port)
# thousands of times.
suppress_msg 1212
puts "Reading [llength $liberty_files] Liberty files"
foreach file $liberty_files {
  read_liberty $file
}

# Link the top with each partition's own netlist
foreach level $levels {
  puts "Reading $netlist($level)"
  read_verilog $netlist($level)
}
set link_report [captured { link_design spmm_tile }]

# A port that the top connects and a partition's netlist lacks leaves the
# connection out with only a warning.
puts "\nLinking"
set dropped [regexp -all -line {port \S+ not found} $link_report]
if { $dropped } {
  fail "$dropped connections to ports that the module doesn't have"
} else {
  pass "every connection found its port"
}
foreach {path module} $partitions {
  set inst [sta::find_instance $path]
  if { $inst eq "NULL" } {
    fail "no instance $path"
  } elseif { [$inst is_leaf] } {
    fail "$path is a leaf cell [get_property $inst ref_name], not the netlist of $module"
  } elseif { [get_property $inst ref_name] ne $module } {
    fail "$path is [get_property $inst ref_name], not $module"
  } else {
    pass "$path is linked to module $module"
  }
}

# A leaf without a Liberty cell is unlinked if anything connects to it;
# without pins it is a physical cell such as a tap.
set unlinked {}
set physical 0
set leaf_count 0
foreach inst [sta::network_leaf_instances] {
  incr leaf_count
  if { [$inst liberty_cell] ne "NULL" } {
    continue
  }
  set pins [$inst pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if { $connected } {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  } else {
    incr physical
  }
}
if { [llength $unlinked] } {
  fail "[llength $unlinked] of $leaf_count leaf instances have no Liberty cell, such as [lrange $unlinked 0 4]"
} else {
  pass "$leaf_count leaf instances, each with a Liberty cell or without pins ($physical)"
}

# Read each level's parasitics at its own instances
# The top's go first. A partition's SPEF then joins each boundary net to the
# top's part at the partition's pin, where the other order leaves the top's
# part alone on every boundary net.
puts "\nParasitics"
if { $development } {
  puts "none read (development run)"
} else {
  puts "Reading $spef(top) at the top"
  warnings "SPEF of the top" [captured { read_spef $spef(top) }]
  foreach {path module} $partitions {
    set level [expr { $module eq "spmm_lane" ? "lane" : "merger" }]
    puts "Reading $spef($level) at $path"
    set report [captured { read_spef -path $path $spef($level) }]

    # A port that the top leaves open has no net outside to join
    set open 0
    set others {}
    foreach line [regexp -all -inline -line {^Warning.*$} $report] {
      if { [regexp {Warning 1655: .* (\S+) not connected to net } $line -> port] } {
        set pin [sta::find_pin $path/$port]
        if { $pin ne "NULL" && [$pin net] eq "NULL" } {
          incr open
          continue
        }
      }
      lappend others $line
    }
    if { $open } {
      puts "$open ports of $path are open in the top"
    }
    if { [llength $others] } {
      fail "SPEF at $path: [llength $others] warnings, such as [lindex $others 0]"
    }
  }

  # Judge only drivers with a load, because a net that reaches no pin has
  # nothing to time and may be left out of a SPEF.
  set annotation [captured { report_parasitic_annotation }]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  if { [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    && [regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $listing -> names] } {
    set loaded {}
    set unloaded 0
    set unknown 0
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        incr unknown
        continue
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while { [$connected has_next] } {
        set other [$connected next]
        if { ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load] } {
          incr loads
        }
      }
      $connected finish
      if { $loads } {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    if { $unknown || [llength $loaded] + $unloaded != $unannotated } {
      fail "cannot match the $unannotated unannotated drivers to pins ($unknown not found)"
    }
    if { $unloaded } {
      puts "$unloaded unannotated drivers reach no load"
    }
    if { [llength $loaded] + $partial > 0 } {
      fail "[llength $loaded] unannotated drivers with loads, such as [lrange $loaded 0 4],\
        and $partial partially unannotated drivers"
      if { [regexp {Found \d+ partially.*} $listing partial_listing] } {
        puts [join [lrange [split $partial_listing \n] 0 20] \n]
      }
    } else {
      pass "every driver with a load annotated"
    }
  } else {
    fail "cannot parse report_parasitic_annotation"
  }
}

# Derate the memories as the partitions' constraints do
# The top's constraints name no memory, and the derates must be in place
# before the constraints measure the mean clock arrival.
foreach pattern {*/fakeram_* */fakeregfile_*} {
  set memories [get_lib_cells -quiet $pattern]
  if { [llength $memories] } {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
  }
}

# Read the top's constraints
# With the tree built, the constraints count the port budgets from the
# propagated mean arrival.
set ::clock_tree_built [expr { !$development }]
# In shift, the clock gates pass the clock as in sign-off
set opened {}
if { $mode eq "shift" } {
  source flow/scripts/open_test_enables.tcl
  foreach name [open_test_enables] {
    dict set opened $name 1
  }
  puts "flat_timing: [dict size $opened] clock gates' SE pins left open in shift"
}
puts "Reading $sdc_file"
set sdc_report [captured { read_sdc $sdc_file }]
# Each opened pin warns that scan_en's value differs from its own; any other
# warning fails
set expected 0
set other {}
foreach line [split $sdc_report \n] {
  if { [regexp {^Warning 1521: propagated logic value [01] differs from constraint value of X on pin (\S+)\.$} \
    $line -> name] && [dict exists $opened $name] } {
    incr expected
  } else {
    lappend other $line
  }
}
if { $expected } {
  puts "flat_timing: $expected warnings (1521) on the opened SE pins, as expected"
}
warnings $sdc_file [join $other \n]
if { !$development } {
  set_propagated_clock [all_clocks]
}

# Setup and hold
puts "\nSlack"
set no_paths 1e20
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if { abs($worst) > $no_paths } {
    fail "$check: no constrained path"
    lappend figures "" ""
    continue
  }
  lappend figures $worst $total
  if { $worst < 0 } {
    fail [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
  } else {
    pass [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
  }
}
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1


# Clock insertion delay
puts "\nClock insertion delay"
if { $development } {
  puts "The clocks are ideal, so these are arrivals through the netlist's clock nets."
}

# Active edge of a register's clock pin: rise or fall
proc active_edge { vertex } {
  set active ""
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Early and late latency (ps) of an edge at a pin: {clock {min early max late}}
proc pin_latency { pin edge } {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
          -> clock mark] } {
          continue
        }
        set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
        set latency [sta::time_sta_ui [expr { [$path arrival] \
          - [[sta::find_clock $clock] time $source_edge] }]]
        if { [dict exists $found $clock $side] } {
          set latency [tcl::mathfunc::$side [dict get $found $clock $side] $latency]
        }
        dict set found $clock $side $latency
      }
      $paths finish
    }
  }
  return $found
}

# Group of an instance: the partition that holds it, or top
proc group_of { name } {
  global partitions
  set first [lindex [split $name /] 0]
  if { [string first / $name] > 0 && [dict exists $partitions $first] } {
    return $first
  }
  return top
}

set latencies [dict create]
proc add_latency { key early late } {
  global latencies
  dict lappend latencies $key [list $early $late]
}

# Collect the registers' latencies by group and clock
sta::worst_slack_cmd max
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if { [get_property [$inst liberty_cell] is_memory] } {
    continue
  }
  set edge [active_edge [lindex [$pin vertices] 0]]
  if { $edge eq "" } {
    continue
  }
  set found [pin_latency $pin $edge]
  if { [dict size $found] == 0 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set group [group_of [get_full_name $inst]]
  dict for {clock sides} $found {
    add_latency "$group registers $clock" [dict get $sides min] [dict get $sides max]
  }
}
if { [llength $unclocked] } {
  puts "[llength $unclocked] register clock pins see no clock edge (a constant or\
    unconnected clock), such as [lrange $unclocked 0 2]"
}

# A partition's clock pin is a hierarchical pin, so take the leaf pins that
# its net reaches first inside the partition.
foreach {path module} $partitions {
  set pin [sta::find_pin $path/clk]
  if { $pin eq "NULL" } {
    fail "no clock pin $path/clk"
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set load [$connected next]
    if { ![$load is_leaf] || ![$load is_load] \
      || ![string match $path/* [get_full_name $load]] } {
      continue
    }
    incr loads
    dict for {clock sides} [pin_latency $load rise] {
      add_latency "$path clock_pin $clock" [dict get $sides min] [dict get $sides max]
    }
  }
  $connected finish
  if { $loads == 0 } {
    fail "$path/clk reaches no cell inside $path"
  }
}

# Summarize each group: earliest, latest, spread, and the mean of each pin's
# midpoint between early and late
set groups [concat [dict keys $partitions] top]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set means [dict create]
puts [format "%-9s %-10s %-9s %6s %9s %9s %9s %9s" group point clock pins \
  "min ps" "max ps" "spread" "mean ps"]
foreach group $groups {
  foreach point {clock_pin registers} {
    foreach clock $clocks {
      set key "$group $point $clock"
      if { ![dict exists $latencies $key] } {
        continue
      }
      set pairs [dict get $latencies $key]
      set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
      set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
      set sum 0.0
      foreach pair $pairs {
        set sum [expr { $sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
      }
      set mean [expr { $sum / [llength $pairs] }]
      dict set means $key $mean
      puts [format "%-9s %-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $group $point $clock \
        [llength $pairs] $earliest $latest [expr { $latest - $earliest }] $mean]
    }
  }
}
foreach group $groups {
  if { ![dict exists $means "$group registers core_clk"] } {
    fail "no core_clk arrival at the registers of $group"
  }
}

# Skew between the groups' registers on core_clk: row mean minus column mean
puts "\nSkew of the mean core_clk arrival at the registers, row minus column (ps)"
puts [format "%-9s %s" "" [join [lmap group $groups { format %9s $group }] ""]]
foreach row $groups {
  set line [format %-9s $row]
  foreach column $groups {
    set row_key "$row registers core_clk"
    set column_key "$column registers core_clk"
    if { [dict exists $means $row_key] && [dict exists $means $column_key] } {
      append line [format %9.1f [expr { [dict get $means $row_key] - [dict get $means $column_key] }]]
    } else {
      append line [format %9s -]
    }
  }
  puts $line
}

# As a judge of the top's last hold stage
# Where JUDGE_OUT is set, the session also writes the top's own endpoints
# with less hold slack than JUDGE_HOLD_LIMIT and less setup slack than
# JUDGE_SETUP_LIMIT (ps) in the hold stage's format (eco_hold_judge.tcl),
# with the escapes taken out of the names, and the worst slack of each.
# Endpoints inside a partition, which the top can't repair, are counted in
# the log.
if { [info exists ::env(JUDGE_OUT)] && $::env(JUDGE_OUT) ne "" } {
  set out [open $::env(JUDGE_OUT).part w]
  foreach { side limit kind } [list min [setting JUDGE_HOLD_LIMIT] hold \
    max [setting JUDGE_SETUP_LIMIT] setup] {
    set inside 0
    set inside_worst ""
    foreach end [find_timing_paths -path_delay $side -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1] {
      set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
      set slack [get_property $end slack]
      if { [group_of $name] ne "top" } {
        incr inside
        if { $inside_worst eq "" || $slack < [lindex $inside_worst 1] } {
          set inside_worst [list $name $slack]
        }
        continue
      }
      puts $out [list $kind $name [format %.2f $slack]]
    }
    puts $out [list worst $kind [format %.2f [worst_slack -$side]]]
    if { $inside } {
      puts [format "judge: %d %s endpoints inside the partitions under %s ps, the worst %s at %.2f ps" \
        $inside $kind $limit [lindex $inside_worst 0] [lindex $inside_worst 1]]
    }
  }
  close $out
  file rename -force $::env(JUDGE_OUT).part $::env(JUDGE_OUT)
  puts "judge: wrote $::env(JUDGE_OUT)"
}

# Summary
# A development run is no result, so it never exits as passed.
puts ""
set status [expr { $failures ? "FAIL" : "PASS" }]
if { $development } {
  set status [expr { $failures ? "FAIL (development)" : "no result (development)" }]
}
set columns {}
foreach figure $figures {
  lappend columns [expr { $figure eq "" ? "-" : [format %.1f $figure] }]
}
puts [format "summary %-5s %-6s %9s %11s %9s %11s  %s" $mode $corner {*}$columns $status]
if { $failures } {
  puts "flat_timing $mode $corner: $failures failed"
  exit 1
}
if { $development } {
  puts "flat_timing $mode $corner: nothing failed in a development run"
  exit 3
}
puts "flat_timing $mode $corner: all passed"
