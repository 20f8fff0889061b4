# Derated arcs for a timing view written by write_timing_model
#
# write_timing_model sets the derates aside and writes each clocked output
# with its latest arrival, which the reading session then uses for hold too.
# Across a partition's pins in run release-7, that made the top's hold read
# 13.5 ps better and an input's setup 26.5 ps better than flat timing of the
# same netlists. These procedures measure each arc again in the writing
# session, with the derates in place:
#
# - setup and hold of an input: the worst requirement over its paths, from
#   that input's own path search (a rising and a falling input each);
# - a clocked output: for a setup view its latest arrival, for a hold view its
#   earliest, divided by the derate that the reading session will apply to
#   the arc again.
#
# view_arcs_write then puts the values into the written view. It stops on any
# arc or table that it does not know, and on any arc that it could not
# measure, so that no view goes out half corrected.

# Seconds to picoseconds
proc view_arcs_ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# Requirement of each input's setup and hold arcs, in ps, keyed by
# "port,setup|hold,rise|fall", from the worst path end of each input. Input
# delays of 0 on the clock replace the budgets, clock uncertainty is set to 0
# (the reading session adds its own), and output loads are removed as
# write_timing_model removes them.
proc view_arcs_measure_checks { clock } {
  # The property is in the libraries' unit of time, ps
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty 0 [get_clocks $clock]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs $port
  }
  set_input_delay 0 -clock $clock $inputs
  set_load 0 [all_outputs]
  set values [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if { [llength $ends] == 0 } {
          continue
        }
        set end [lindex $ends 0]
        if { [$end is_unconstrained] } {
          continue
        }
        if { [$end is_output_delay] } {
          error "view_arcs: $name reaches an output ([get_full_name [[$end vertex] pin]]); combinational arcs are not handled"
        }
        # As write_timing_model counts it: the data's arrival against the
        # capturing clock's delay and the check's margin. For a clock's own
        # check, with no uncertainty, that is the period less the slack (hold:
        # the slack's negative). A maximum or minimum delay is its own margin.
        if { [$end is_path_delay] } {
          set arrival [view_arcs_ps [$end data_arrival_time]]
          set clock_delay [view_arcs_ps [$end target_clk_delay]]
          set margin [view_arcs_ps [$end margin]]
          if { $check eq "setup" } {
            dict set values $name,setup,$rf [expr { $arrival - $clock_delay + $margin }]
          } else {
            dict set values $name,hold,$rf [expr { $clock_delay - $arrival + $margin }]
          }
        } elseif { $check eq "setup" } {
          dict set values $name,setup,$rf \
            [expr { $period - [view_arcs_ps [$end slack]] }]
        } else {
          dict set values $name,hold,$rf [expr { -[view_arcs_ps [$end slack]] }]
        }
      }
    }
  }
  return $values
}

# Arrival at each clocked output, in ps, keyed by "port,rise|fall": the
# latest (max) or earliest (min), with output loads removed as
# write_timing_model removes them. An output delay of 0 on the clock
# constrains every output, which the arrival does not depend on.
proc view_arcs_measure_outputs { clock delay } {
  set_load 0 [all_outputs]
  set_output_delay 0 -clock $clock [all_outputs]
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $port -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if { [llength $ends] && ![[lindex $ends 0] is_unconstrained] } {
        dict set arrivals $name,$rf \
          [view_arcs_ps [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
  return $arrivals
}

# Measure a view's arcs with the session's derates and without, check that
# the values without derates are those that write_timing_model wrote, and
# write the derated ones. role is setup (outputs at their latest arrival) or
# hold (earliest); reader_derate is the factor by which the reading session
# derates the view's arcs for that role. The derates are removed from the
# session.
proc view_arcs_apply { in_file out_file clock role reader_derate } {
  set checks [view_arcs_measure_checks $clock]
  set derated [view_arcs_measure_outputs $clock [expr { $role eq "hold" ? "min" : "max" }]]
  unset_timing_derate
  set written_checks [view_arcs_measure_checks $clock]
  set written [view_arcs_measure_outputs $clock max]
  set shifts [dict create]
  dict for {key arrival} $derated {
    if { ![dict exists $written $key] } {
      error "view_arcs: no path to output $key without derates"
    }
    dict set shifts $key [expr { $arrival / $reader_derate - [dict get $written $key] }]
  }
  return [view_arcs_write $in_file $out_file $checks $written_checks $shifts]
}

# Rewrite the view in_file into out_file with the measured values, and
# return a summary of what changed
proc view_arcs_write { in_file out_file checks written_checks shifts } {
  set input [open $in_file]
  set lines [split [read $input] \n]
  close $input
  set pin ""
  set type ""
  set table ""
  set changed 0
  set largest 0.0
  set largest_at ""
  set out {}
  foreach line $lines {
    if { [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] } {
      set pin $name
      set type ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name] } {
      set type $name
    } elseif { [regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> name template] } {
      set table $name
    } elseif { [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] } {
      set kind [view_arcs_kind $type $table]
      if { $kind eq "keep" } {
        lappend out $line
        continue
      }
      set rf [expr { [string match *rise* $table] ? "rise" : "fall" }]
      if { $kind eq "output" } {
        if { ![dict exists $shifts $pin,$rf] } {
          error "view_arcs: no measured arrival for output $pin ($rf)"
        }
        set shift [dict get $shifts $pin,$rf]
        set new {}
        foreach value [split $numbers ,] {
          lappend new [format %.5f [expr { [string trim $value] + $shift }]]
        }
      } else {
        if { ![dict exists $checks $pin,$kind,$rf]
          || ![dict exists $written_checks $pin,$kind,$rf] } {
          error "view_arcs: no measured $kind requirement for input $pin ($rf)"
        }
        set old [string trim $numbers]
        set measured [dict get $written_checks $pin,$kind,$rf]
        if { abs($measured - $old) > 0.5 } {
          error "view_arcs: $pin $kind ($rf) measures [format %.1f $measured] ps without derates, where write_timing_model wrote $old"
        }
        set value [dict get $checks $pin,$kind,$rf]
        set shift [expr { $value - [string trim $numbers] }]
        set new [list [format %.5f $value]]
      }
      if { abs($shift) > abs($largest) } {
        set largest $shift
        set largest_at "$pin $kind $rf"
      }
      incr changed
      set line "$head[join $new ,]$tail"
    }
    lappend out $line
  }
  set output [open $out_file w]
  puts -nonewline $output [join $out \n]
  close $output
  return [format "%d tables changed, largest change %+.1f ps (%s)" \
    $changed $largest $largest_at]
}

# What a table under a timing type holds: output, setup, hold or keep
proc view_arcs_kind { type table } {
  switch -- $type {
    rising_edge - falling_edge {
      if { $table in {cell_rise cell_fall} } {
        return output
      }
      if { $table in {rise_transition fall_transition} } {
        return keep
      }
    }
    setup_rising - setup_falling {
      if { $table in {rise_constraint fall_constraint} } {
        return setup
      }
    }
    hold_rising - hold_falling {
      if { $table in {rise_constraint fall_constraint} } {
        return hold
      }
    }
    min_clock_tree_path - max_clock_tree_path {
      return keep
    }
  }
  error "view_arcs: table $table under timing type '$type' is not handled"
}
