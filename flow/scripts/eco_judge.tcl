# Shared procedures of the routed top's hold stages
# eco_hold.tcl (5_5_hold) and eco_fix.tcl (5_7_fix) source this file after
# the design is loaded: the delay cells, the judges and the hold cells.

# The delay cells, each with its least delay (ps) at the slow and the fast
# corner: the cells' tables at 10 ps of input slew and 0.36 fF of load,
# less the early derate of 5%
set ::delay_cells {}
foreach { name slow fast } $::env(ECO_HOLD_CELLS) {
  if { [[ord::get_db] findMaster $name] eq "NULL" } {
    utl::error FLW 970 "ECO_HOLD_CELLS names $name, which the libraries lack."
  }
  lappend ::delay_cells [list $name $slow $fast]
}
unset_dont_use [get_lib_cells [lmap cell $::delay_cells { lindex $cell 0 }]]

# Run the judges side by side on a database file, and read what they found
# Returns a dict: hold -> pin -> corner -> least slack over the modes,
# setup -> pin -> least slack, worst -> "mode corner kind" -> slack.
proc judge { odb spef round } {
  set threads [expr { max(1, $::env(NUM_CORES) / 4) }]
  set pipes {}
  foreach mode $::env(ECO_HOLD_MODES) {
    foreach corner $::env(CORNERS) {
      set out $::env(OBJECTS_DIR)/${::stage}_judge_${round}_${mode}_${corner}.txt
      file delete -force $out
      set ::env(JUDGE_ODB) $odb
      set ::env(JUDGE_SPEF) $spef
      set ::env(JUDGE_MODE) $mode
      set ::env(JUDGE_CORNER) $corner
      set ::env(JUDGE_OUT) $out
      set ::env(JUDGE_HOLD_LIMIT) [expr { [hold_margin $corner] + 0.0 }]
      set ::env(JUDGE_SETUP_LIMIT) $::env(ECO_HOLD_SETUP_WINDOW)
      set log $::env(LOG_DIR)/${::stage}_judge_${round}_${mode}_${corner}.log
      set command "$::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $threads\
        $::env(FLOW_SCRIPTS)/eco_hold_judge.tcl > $log 2>&1; echo \$?"
      lappend pipes [list $mode $corner $out [open [list | sh -c $command] r] $log]
    }
  }
  # Flat judges, where ECO_FLAT_JUDGE is 1: the own checks' flat timing
  # session (scripts/flat_timing.tcl) on this database's netlist, written from
  # the session, which holds what odb holds, with the partitions' own
  # netlists and parasitics. Its port budgets count from the mean arrival at
  # every register of the tile, partitions' included, where sign-off's count
  # from the top's registers: in run release-12 its reference register was
  # clocked 9 ps earlier at the fast corner, and it read -9.7 ps of hold where
  # sign-off read -0.94 ps. It exits 1 when it finds a miss, which a judge
  # expects.
  if { [env_var_equals ECO_FLAT_JUDGE 1] } {
    set netlist $::env(OBJECTS_DIR)/${::stage}_judge_${round}.v
    write_verilog $netlist
    foreach mode $::env(ECO_HOLD_MODES) {
      foreach corner $::env(CORNERS) {
        set out $::env(OBJECTS_DIR)/${::stage}_judge_${round}_flat_${mode}_${corner}.txt
        file delete -force $out
        set log $::env(LOG_DIR)/${::stage}_judge_${round}_flat_${mode}_${corner}.log
        set settings [list MODE=$mode CORNER=$corner \
          "LIBERTY=$::env(FLAT_JUDGE_LIBERTY_$corner)" \
          TOP_NETLIST=$netlist TOP_SPEF=$spef \
          LANE_NETLIST=$::env(FLAT_JUDGE_LANE).v LANE_SPEF=$::env(FLAT_JUDGE_LANE).spef \
          MERGER_NETLIST=$::env(FLAT_JUDGE_MERGER).v MERGER_SPEF=$::env(FLAT_JUDGE_MERGER).spef \
          JUDGE_OUT=$out JUDGE_HOLD_LIMIT=[expr { [hold_margin $corner] + 0.0 }] \
          JUDGE_SETUP_LIMIT=$::env(ECO_HOLD_SETUP_WINDOW)]
        set command "env [join [lmap setting $settings { format '%s' $setting }]]\
          sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $log 2>&1; echo \$?"
        lappend pipes [list flat-$mode $corner $out [open [list | sh -c $command] r] $log]
      }
    }
  }

  set found [dict create hold {} setup {} worst {}]
  foreach pipe $pipes {
    lassign $pipe mode corner out channel log
    set status [string trim [read $channel]]
    set passed [expr { [string match flat-* $mode] ? {0 1} : {0} }]
    if { [catch { close $channel } message] || $status ni $passed || ![file exists $out] } {
      utl::error FLW 971 "The hold judge of $mode at $corner failed (exit status '$status'); see $log."
    }
    set stream [open $out]
    while { [gets $stream line] >= 0 } {
      if { [llength $line] != 3 } {
        utl::error FLW 972 "Unread line in $out: $line"
      }
      lassign $line kind a b
      switch -- $kind {
        hold {
          if { ![dict exists $found hold $a $corner] || $b < [dict get $found hold $a $corner] } {
            dict set found hold $a $corner $b
          }
        }
        setup {
          if { ![dict exists $found setup $a] || $b < [dict get $found setup $a] } {
            dict set found setup $a $b
          }
        }
        worst {
          dict set found worst "$mode $corner $a" $b
        }
        default {
          utl::error FLW 973 "Unread line in $out: $line"
        }
      }
    }
    close $stream
    if { [llength [dict keys [dict get $found worst] "$mode $corner *"]] != 2 } {
      utl::error FLW 974 "$out lacks a worst slack line."
    }
  }
  dict for { key slack } [dict get $found worst] {
    puts [format "ECO hold judge round %s: worst %s %s %s slack %.1f ps" $round {*}$key $slack]
  }
  puts "ECO hold judge round $round: [dict size [dict get $found hold]] hold endpoints under the margin"
  return $found
}

proc hold_margin { corner } {
  return [dict get $::env(ECO_HOLD_MARGIN) $corner]
}

# A cell's pin by its full name: the timing pin and the database's pin, or
# NULL NULL for a port
proc cell_pin { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      return {NULL NULL}
    }
  }
  if { [$pin is_top_level_port] } {
    return {NULL NULL}
  }
  return [list $pin [sta::sta_to_db_pin $pin]]
}

# Put a cell before one pin, at the pin, and return the new cell
proc buffer_before { sink iterm master name } {
  lassign [$iterm getAvgXY] ok x y
  set cell [insert_buffer -buffer_cell $master -load_pins $sink \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $cell]
}

# The nets with more than one driver
proc eco_multi_driven { block } {
  set found {}
  foreach net [$block getNets] {
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        incr drivers
      }
    }
    if { $drivers > 1 } {
      lappend found [$net getName]
    }
  }
  return $found
}

# Put the smallest delay cell that covers both corners' need (and leaves the
# pin's setup slack above ECO_HOLD_SETUP_MARGIN) before each hold endpoint
# that the judges found under the margin, and return the new cells, named
# from prefix. ::skipped lists the endpoints left alone, ::inserted counts
# the cells.
proc place_hold_cells { found { prefix eco_hold } } {
  set new_cells {}
  dict for { pin needs } [dict get $found hold] {
    if { [lsearch -exact $::skipped $pin] >= 0 } {
      continue
    }
    set need_slow [expr { [hold_margin slow] - ([dict exists $needs slow] ? [dict get $needs slow] : [hold_margin slow]) }]
    set need_fast [expr { [hold_margin fast] - ([dict exists $needs fast] ? [dict get $needs fast] : [hold_margin fast]) }]
    set room [expr { [dict exists $found setup $pin] ? [dict get $found setup $pin] - $::env(ECO_HOLD_SETUP_MARGIN) : 1e9 }]
    # The smallest cell that covers both needs, else the largest that fits
    set choice {}
    foreach cell $::delay_cells {
      lassign $cell name slow fast
      # The setup side counts a cell's late delay as 1.4 times its least
      if { 1.4 * $slow > $room } {
        break
      }
      set choice $name
      if { $slow >= $need_slow && $fast >= $need_fast } {
        break
      }
    }
    if { $choice eq "" } {
      puts [format "ECO hold: %s needs %.1f ps (slow) and %.1f ps (fast), but its setup slack leaves %.1f ps; left as it is" \
        $pin $need_slow $need_fast $room]
      lappend ::skipped $pin
      continue
    }
    lassign [cell_pin $pin] sink iterm
    if { $iterm eq "NULL" } {
      puts "ECO hold: $pin is no cell pin (a port's budget); left as it is"
      lappend ::skipped $pin
      continue
    }
    incr ::inserted
    set new_inst [buffer_before $sink $iterm $choice ${prefix}_$::inserted]
    set name [$new_inst getName]
    lappend new_cells $new_inst
    puts [format "ECO hold: %s %s before %s (needs %.1f ps slow, %.1f ps fast)" $name $choice $pin $need_slow $need_fast]
  }
  return $new_cells
}

set ::skipped {}
set ::inserted 0
