# Standard-cell power of the tile over one activity window

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc env_list {name} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
  return $::env($name)
}

# Report {internal switching leakage total} of an instance in watts
proc power_of {inst} {
  return [sta::instance_power $inst [sta::cmd_scene]]
}

proc sum_powers {a b {sign 1}} {
  set result {}
  foreach x $a y $b {
    lappend result [expr {$x + $sign * $y}]
  }
  return $result
}

set libs [env_list POWER_LIBS]
set netlists [env_list POWER_NETLISTS]
set top [env_list POWER_TOP]
set partitions [env_list POWER_PARTITIONS]
set root_gate [env_list POWER_ROOT_GATE]
set vcd [env_list POWER_VCD]
set scope [env_list POWER_SCOPE]
set period [env_list POWER_PERIOD_NS]
set clock_port [env_list POWER_CLOCK_PORT]
set phase_port [env_list POWER_PHASE_PORT]

# Read the typical corner and the netlists
foreach lib $libs {
  if { ![file readable $lib] } { fail "cannot read $lib" }
  puts "idle_power: reading $lib"
  read_liberty $lib
}
foreach netlist $netlists {
  if { ![file readable $netlist] } { fail "cannot read $netlist" }
  puts "idle_power: reading $netlist"
  read_verilog $netlist
}
if { ![link_design -no_black_boxes $top] } {
  fail "cannot link $top"
}
set_cmd_units -time ns
create_clock -name core_clk -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]

# Read each level's parasitics at its instances, given as pairs of path and file
foreach {path spef} [env_list POWER_SPEFS] {
  if { ![file readable $spef] } { fail "cannot read $spef" }
  puts "idle_power: reading $spef at [expr {$path eq "." ? $top : $path}]"
  if { $path eq "." } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Annotate the window
if { ![file readable $vcd] } { fail "cannot read $vcd" }
puts "idle_power: reading $vcd below $scope"
read_vcd -scope $scope $vcd
sta::with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if { [regexp {^\s*vcd\s+(\d+)\s*$} $line -> count] } { set annotated $count }
  if { [regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count] } { set unannotated $count }
}
puts "RESULT annotation $annotated $unannotated"
if { $unannotated > 0 } {
  sta::with_output_to_variable missing { report_activity_annotation -report_unannotated }
  foreach line [lrange [split $missing "\n"] 0 12] {
    puts "idle_power: $line"
  }
}

# Report the activities that tell the window apart
# The VCD holds core_clk at its first value, because Verilator's trace misses
# the bench clock's falling edges and then sees no change at the rising ones.
# The ungated clock pins must therefore take their activity from the clock.
proc report_activity {kind name pin} {
  lassign [get_property $pin activity] density duty origin
  puts "RESULT $kind $name $density $duty $origin"
}
report_activity clock $clock_port [get_ports $clock_port]
report_activity phase $phase_port [get_ports $phase_port]
foreach partition $partitions {
  set enable [get_pins -quiet $partition/$root_gate/ENA]
  if { [llength $enable] != 1 } { fail "no root gate $partition/$root_gate" }
  report_activity gate $partition $enable
}

# Find the memories, which the standard-cell sums leave out
set memories {}
foreach lib_cell [get_lib_cells */*] {
  if { [get_property $lib_cell is_memory] } {
    set name [get_property $lib_cell name]
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
      lappend memories $inst
    }
  }
}

# Sum the design, each partition and the top's own cells
puts "idle_power: computing power of [llength $memories] memories and the standard cells around them"
set groups [sta::design_power [sta::cmd_scene]]
set total [lrange $groups 0 3]
set macro [lrange $groups 16 19]
set pad [lrange $groups 20 23]
set standard [sum_powers [sum_powers $total $macro -1] $pad -1]
set top_standard $standard
set top_memory {0 0 0 0}
set memory_power [dict create]
foreach mem $memories {
  dict set memory_power [get_full_name $mem] [power_of $mem]
}
foreach partition $partitions {
  set memory {0 0 0 0}
  dict for {name power} $memory_power {
    if { [string first "$partition/" $name] == 0 } {
      set memory [sum_powers $memory $power]
      dict unset memory_power $name
    }
  }
  set partition_standard [sum_powers [power_of [get_cells $partition]] $memory -1]
  set top_standard [sum_powers $top_standard $partition_standard -1]
  puts "RESULT power $partition [lindex $partition_standard 3] [lindex $memory 3]"
}
dict for {name power} $memory_power {
  set top_memory [sum_powers $top_memory $power]
}
puts "RESULT power top [lindex $top_standard 3] [lindex $top_memory 3]"
puts "RESULT power tile [lindex $standard 3] [lindex $macro 3]"

# Hold the macro group to the memories found, so that no other macro is left in the sums
set memory_sum 0.0
foreach mem $memories {
  set memory_sum [expr {$memory_sum + [lindex [power_of $mem] 3]}]
}
if { abs([lindex $macro 3] - $memory_sum) > 1e-6 * [lindex $macro 3] + 1e-12 } {
  fail "the macro group draws [lindex $macro 3] W but the memories $memory_sum W"
}
puts "idle_power: done"
