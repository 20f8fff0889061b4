# Clock balance on the global routes

source $::env(FLOW_SCRIPTS)/cts_util.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Build delay stages from the clock tree's own buffer
# The flow drops the tree's settings, CTS_BUF_LIST among them, at this stage.
set buffer_master ""
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] && [cts_is_repeater $inst] } {
    set buffer_master [[$inst getMaster] getName]
    break
  }
}
if { $buffer_master eq "" } {
  utl::error FLW 960 "No clock tree buffer to copy for the delay stages."
}
set estimate {estimate_parasitics -global_routing}

# Give the estimate the extraction's layer parasitics
# With the platform's figures the global routes put the top's registers
# 157 ps late at the mean corner and the lanes' clock pins 108 ps late, so
# the partitions were lined up to a tree that the routed top didn't have
# and came 51 to 176 ps after the top's registers at the slow corner (run
# release-4). The fit of that run's extraction read the same global routes
# within 8 ps of it. Clock wires have their own, lower capacitance.
source $::env(GRT_RC_FIT)
proc grt_layer_rc { layers } {
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}
grt_layer_rc $::rc_fit_clock

# Report each branch's mean latency at both corners
proc report_branches { title } {
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [cts_trace $iterm] source gates repeaters inverted chain
      set branch [cts_source_name $source]
      foreach inst $chain {
        if { [cts_is_gate $inst] || [string match clkbuf_region_* [$inst getName]] } {
          set branch [$inst getName]
          break
        }
      }
      dict for {corner value} $corners {
        dict lappend means [list $clock $corner] $value
        dict lappend means [list $clock $corner $branch] $value
      }
    }
  }
  puts "\n$title"
  puts [format "%-10s %-8s %-40s %9s %9s %9s" clock corner branch registers "mean ps" "late ps"]
  dict for {key values} $means {
    lassign $key clock corner branch
    if { $branch eq "" } {
      continue
    }
    set all [dict get $means [list $clock $corner]]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set overall [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    puts [format "%-10s %-8s %-40s %9d %9.1f %9.1f" $clock $corner $branch [llength $values] \
      [expr { $mean * 1e12 }] [expr { ($mean - $overall) * 1e12 }]]
  }
}

# Find the partitions' trunks and the top's loads beside them
set trunks [dict create]
foreach inst [cts_partitions] {
  foreach iterm [cts_clock_iterms $inst] {
    lassign [cts_trace $iterm] source
    if { [lindex $source 0] eq "port" } {
      dict lappend trunks [lindex $source 1] $iterm
    }
  }
}

# Time with the tree and the routes
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
{*}$estimate
report_branches "Clock branches on the global routes"

# Hold back the branches and partitions that the routes made early
# Placement estimates take clock wires straight, on M5. Routed round the
# partitions, the top's registers came 130 ps later on the global routes than
# estimated, and the lanes' clock pins 180 ps later, each by its own amount.
set ::cts_stage_by_resizer 1
set padded [cts_pad_early_branches [cts_branch_roots] $buffer_master $estimate]
puts "Added $padded delay stages ahead of early clock gates and regions"
dict for {port pins} $trunks {
  set root [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set top_loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && ![string match clkbuf_trunk* [[$iterm getInst] getName]] } {
      lappend top_loads $iterm
    }
  }
  set stages [cts_line_up_partitions $root $x $y $top_loads $pins $buffer_master $estimate]
  puts "Added $stages rounds of delay stages on [$root getName]"
}


# Route again from the start with the stages in place
# The router's incremental mode failed on this design after small repairs
# (GRT-0232, congestion too high with none reported, and GRT-0228, an edge
# usage wrapped below zero), so each change is followed by a full route.
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
{*}$estimate
report_branches "Clock branches after the delay stages"

# Annotate the routes' parasitics for the repairs
# With the routes' parasitics in place the resizer updates the routes after
# each change, and that stopped on the first repaired net (GRT-0232). So the
# routes' parasitics are written to a SPEF, the estimate is switched to
# placement, which ends the updates, and the SPEF is read over it: the
# routed nets keep the routes' figures and only the repair's new nets are
# estimated until the next route. The clock nets take an estimate with the
# clock wires' own figures.
proc grt_spef_files { spef } {
  set files {}
  foreach corner $::env(CORNERS) {
    set file $spef
    if { ![file exists $file] } {
      set file [file rootname $spef]_$corner.spef
    }
    if { ![file exists $file] } {
      utl::error FLW 961 "The global routes' parasitics were not written to $file."
    }
    lappend files $corner $file
  }
  return $files
}

proc grt_spef_header { file } {
  set in [open $file]
  set header {}
  while { [gets $in line] >= 0 && ![string match {\*D_NET *} $line] } {
    append header $line \n
  }
  close $in
  return $header
}

# Merge the clock nets' parasitics into the signal nets' file
# A second read_spef for a corner drops the parasitics that the first one
# gave every net it doesn't name, so the two estimates go into one file.
proc grt_merge_spef { signal clock output } {
  if { [grt_spef_header $signal] ne [grt_spef_header $clock] } {
    utl::error FLW 965 "$signal and $clock name their nets differently."
  }
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [string map {\\ {}} [$net getName]] 1
  }

  # Take the clock nets' blocks from the clock estimate
  set names [dict create]
  set blocks [dict create]
  set in [open $clock]
  set id ""
  while { [gets $in line] >= 0 } {
    if { [regexp {^(\*[0-9]+) (.*)$} $line -> key name] } {
      dict set names $key [string map {\\ {}} $name]
    } elseif { [string match {\*D_NET *} $line] } {
      set id [lindex [split $line] 1]
      set name [expr { [dict exists $names $id] ? [dict get $names $id] : [string map {\\ {}} $id] }]
      if { ![dict exists $clock_nets $name] } {
        set id ""
      }
    }
    if { $id ne "" } {
      dict append blocks $id $line \n
      if { [string match {\*END*} $line] } {
        set id ""
      }
    }
  }
  close $in
  if { [dict size $blocks] == 0 } {
    utl::error FLW 967 "$clock holds none of the [dict size $clock_nets] clock nets."
  }

  # Write the signal estimate with those blocks in place
  set in [open $signal]
  set out [open $output w]
  set skip 0
  set merged 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set id [lindex [split $line] 1]
      if { [dict exists $blocks $id] } {
        puts -nonewline $out [dict get $blocks $id]
        incr merged
        set skip 1
      }
    }
    if { !$skip } {
      puts $out $line
    } elseif { [string match {\*END*} $line] } {
      set skip 0
    }
  }
  close $in
  close $out
  if { $merged != [dict size $blocks] } {
    utl::error FLW 966 "$output took $merged of the [dict size $blocks] clock nets of $clock."
  }
  puts "Merged the clock estimate of $merged nets into $output"
}

proc grt_annotate { name } {
  set signal_spef $::env(RESULTS_DIR)/${name}.spef
  set clock_spef $::env(RESULTS_DIR)/${name}_clock.spef
  grt_layer_rc $::rc_fit_signal
  estimate_parasitics -global_routing -spef_file $signal_spef
  grt_layer_rc $::rc_fit_clock
  estimate_parasitics -global_routing -spef_file $clock_spef
  grt_layer_rc $::rc_fit_signal
  estimate_parasitics -placement
  set clock_files [grt_spef_files $clock_spef]
  foreach {corner file} [grt_spef_files $signal_spef] {
    set merged [file rootname $file]_merged.spef
    grt_merge_spef $file [dict get $clock_files $corner] $merged
    read_spef -corner $corner $merged
  }
}
# Repair slew on the routes
# Nets from the south-edge ports to the lanes and the north strip go round
# the merger on M2 and M3, and no repair before saw that: 22 pins broke the
# slew limit at sign-off, up to 652 ps (run release-4). The resizer sizes
# each net's buffer tree on its global route's parasitics here. They are
# annotated from a SPEF, as for the repairs below, because with the routes'
# own parasitics the resizer's route updates stopped this repair with
# GRT-0232 (run release-11).
grt_annotate 5_1_grt_slew
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
repair_design_helper
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
grt_annotate 5_1_grt_balance

# Read the constraints again, since the registers' mean arrival moved
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup on the routes' parasitics, by adding and sizing cells only
# Wires that go round the partitions are longer on the routes than on
# placement estimates, and no setup repair after the tree saw them: the
# flow's own view of the routed top of run release-3 missed on five scan_out
# ports and three register inputs. On that layout's global routes this
# repair took the flow's 69 missing endpoints to one. It may not remove
# buffers: on placement estimates alone a setup repair took out 39 long-wire
# buffers and left -838 ps on the routes (run top-1).
repair_timing_helper -setup -skip_buffer_removal

if { [env_var_exists_and_non_empty CTS_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}

# Each call of the repair inserts at most a share of the design's cell count
# in buffers; after the tree's hold repair one call stopped at -60.7 ps on
# the output buffer's drain (run top-2), so it is called again while it gains.
set passes 0
set before [sta::worst_slack_cmd min]
while { $passes < 3 && $before < 0 } {
  repair_timing_helper -hold
  incr passes
  set after [sta::worst_slack_cmd min]
  puts [format "Hold repair pass %d: worst hold slack %.1f ps to %.1f ps" $passes \
    [expr { $before * 1e12 }] [expr { $after * 1e12 }]]
  if { $after <= $before } {
    break
  }
  set before $after
}
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
grt_annotate 5_1_grt_repaired

check_placement -verbose
global_connect

# Report the slack on the routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
