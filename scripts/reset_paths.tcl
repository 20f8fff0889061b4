# Endpoints of the top's asynchronous resets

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
  puts "reset_paths: stopped, no path traced"
  exit 2
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

# Inputs of a cell with a set or clear arc to an output
proc clear_pins { cell } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    foreach edge [get_timing_edges -from $pin] {
      if { [$edge role] eq "Reg Set/Clr" } {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

set top spmm_tile
set reset_ports {core_rst_n axil_rst_n}
set partition_modules {spmm_lane spmm_merger}

# Name the flops that the resets may reach
# Beside the synchronizers' clear pins and the D pin of the flop after each
# synchronizer, a synchronizer's second flop is reached at its D pin through
# the first flop's clear arc. Output ports are reached through the
# asynchronous hold of the stream and AXI4-Lite handshakes.
set synchronizers {u_clocking.u_core_sync u_clocking.u_axil_sync u_clocking.u_hold_sync}
set first_stages {u_clocking.core_stage1_q u_clocking.axil_stage1_q u_clocking.hold_stage1_q}

# Check that every input exists
set netlist [setting NETLIST]
set liberty_files [setting LIBERTY]
foreach file [concat $liberty_files [list $netlist]] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# Read the libraries and the netlist
# The kit's libraries repeat warning 1212 (timing group from an output port)
# thousands of times.
suppress_msg 1212
puts "Reading [llength $liberty_files] Liberty files"
foreach file $liberty_files {
  read_liberty $file
}
puts "Reading $netlist"
read_verilog $netlist

# Link the top and keep the linker's report
puts "Linking $top"
sta::redirect_string_begin
set code [catch { link_design $top } result]
set link_report [sta::redirect_string_end]
if { $code } {
  puts -nonewline $link_report
  stop "link_design $top: $result"
}

# Accept leaves without a Liberty cell only for the partitions
# A leaf without connected pins is a physical cell such as a tap.
puts "\nLinking"
set black_boxes {}
set unlinked {}
set leaf_count 0
foreach inst [sta::network_leaf_instances] {
  incr leaf_count
  if { [$inst liberty_cell] ne "NULL" } {
    continue
  }
  set pins [$inst pin_iterator]
  set connected [$pins has_next]
  $pins finish
  set name "[get_full_name $inst] ([get_property $inst ref_name])"
  if { [get_property $inst ref_name] in $partition_modules } {
    lappend black_boxes $name
  } elseif { $connected } {
    lappend unlinked $name
  }
}
if { [llength $unlinked] } {
  fail "[llength $unlinked] of $leaf_count leaf instances have no Liberty cell, such as [lrange $unlinked 0 4]"
} else {
  pass "$leaf_count leaf instances, each with a Liberty cell, a partition or without pins"
}
if { [llength $black_boxes] } {
  puts "black boxes, with no path through them: [join $black_boxes {, }]"
}

# Accept dropped ports only on the partitions' black boxes
# A black box takes the ports of its first instance, so the lanes' other
# instances lose their connections to ports that lane 0 leaves open.
set dropped 0
foreach {line inst port} [regexp -all -inline -line {instance (\S+) port (\S+) not found} $link_report] {
  set cell [get_cells -quiet $inst]
  if { $cell ne "" && [get_property $cell ref_name] in $partition_modules \
    && [[lindex $cell 0] liberty_cell] eq "NULL" } {
    incr dropped
  } else {
    fail "the linker dropped port $port of $inst"
  }
}
if { $dropped } {
  puts "$dropped connections to ports of the partitions' black boxes were left out"
}

# Find the reset ports
puts "\nObjects"
foreach port $reset_ports {
  set found [get_ports -quiet $port]
  if { $found eq "" || [get_property $found direction] ne "input" } {
    stop "no input port $port"
  }
  pass "input port $port"
}

# Find each synchronizer's flops and their clear pins
set allowed [dict create]
set expected [dict create]
foreach synchronizer $synchronizers {
  set flops {}
  foreach cell [get_cells -quiet $synchronizer.*] {
    set pins [clear_pins $cell]
    if { [llength $pins] == 0 } {
      continue
    }
    lappend flops [get_full_name $cell]
    foreach pin $pins {
      dict set allowed [get_full_name $pin] "synchronizer clear"
      dict lappend expected "[get_full_name $cell] clear pin" [get_full_name $pin]
    }
    set data [get_pins -quiet [get_full_name $cell]/D]
    if { $data ne "" } {
      dict set allowed [get_full_name $data] "synchronizer data"
    }
  }
  if { [llength $flops] == 0 } {
    stop "no flop with a clear pin matches $synchronizer.*"
  }
  pass "$synchronizer: [llength $flops] flops with clear pins, [join $flops {, }]"
}

# Find the first flop after each synchronizer
foreach stage $first_stages {
  set cells [get_cells -quiet $stage*]
  if { [llength $cells] != 1 } {
    stop "[llength $cells] cells match $stage*, where one flop must"
  }
  set data [get_pins -quiet [get_full_name $cells]/D]
  if { $data eq "" } {
    stop "[get_full_name $cells] has no D pin"
  }
  dict set allowed [get_full_name $data] "first stage data"
  dict set expected "[get_full_name $cells] data pin" [get_full_name $data]
  pass "$stage: [get_full_name $data]"
}

# Trace every path from each reset port
# No constraints are read, so every path is unconstrained. The set and
# clear arcs are traced only with the variable set.
set sta_preset_clear_arcs_enabled 1
puts "\nTracing from [join $reset_ports { and }] through set and clear arcs"
set reached [dict create]
set arrivals [dict create]
set pins [dict create]
foreach port $reset_ports {
  set ends [find_timing_paths -from [get_ports $port] -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  puts "$port: [llength $ends] endpoints"
  if { [llength $ends] == 0 } {
    fail "no path from $port"
  }
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    dict set pins $name $pin
    dict lappend reached $name $port
    set arrival [$end data_arrival_time]
    if { ![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name] } {
      dict set arrivals $name $arrival
    }
  }
}
if { [dict size $reached] == 0 } {
  stop "no endpoint reached from the reset ports"
}

# Classify each endpoint
set kinds [dict create]
set forbidden {}
foreach name [lsort [dict keys $reached]] {
  if { [dict exists $allowed $name] } {
    dict set kinds $name [dict get $allowed $name]
  } elseif { [[dict get $pins $name] is_top_level_port] } {
    dict set kinds $name "output port"
  } else {
    dict set kinds $name "not allowed"
    lappend forbidden $name
  }
}

# List the endpoints
puts "\nEndpoints"
puts [format "%-20s %12s  %-22s %s" kind "arrival (ps)" ports endpoint]
foreach kind {"synchronizer clear" "synchronizer data" "first stage data" "output port" "not allowed"} {
  dict for {name this_kind} $kinds {
    if { $this_kind eq $kind } {
      puts [format "%-20s %12s  %-22s %s" $kind [sta::format_time [dict get $arrivals $name] 1] \
        [join [dict get $reached $name] ,] $name]
    }
  }
}

# Fail on every flop that the tracing should have reached and did not
# A synchronizer flop whose clear pins are all missed, or a first stage that
# is missed, means that the clear arcs were not traced, and an empty list
# of faults would prove nothing. The unused set pins are tied off.
set missed {}
dict for {what names} $expected {
  set hit 0
  foreach name $names {
    if { [dict exists $reached $name] } {
      set hit 1
    }
  }
  if { !$hit } {
    lappend missed $what
  }
}
puts ""
if { [llength $missed] } {
  fail "not reached: [join $missed {, }]"
} else {
  pass "[dict size $expected] synchronizer flops and first stages, each reached"
}

# Report each path to a pin that the resets must not reach
if { [llength $forbidden] } {
  puts "\nPaths to endpoints that the resets must not reach"
  foreach name $forbidden {
    foreach port [dict get $reached $name] {
      report_checks -from [get_ports $port] -to [dict get $pins $name] -unconstrained \
        -fields {input_pins net fanout} -digits 1
    }
  }
}
foreach name $forbidden {
  fail "$name is reached from [join [dict get $reached $name] { and }],\
    arrival [sta::format_time [dict get $arrivals $name] 1] ps"
}
if { [llength $forbidden] == 0 } {
  pass "[dict size $reached] endpoints, each a synchronizer pin, a first stage or an output port"
}

puts ""
if { $failures } {
  puts "reset_paths: $failures failed"
  exit 1
}
puts "reset_paths: all passed"
