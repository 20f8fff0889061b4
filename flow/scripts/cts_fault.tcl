# Faulty copies of a database for the clock report's own test

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/cts_util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# Take the first memory
set memory [lindex [cts_memories] 0]
if { $memory eq "" } {
  utl::error FLW 960 "$::env(CLOCK_DATABASE) holds no memory to break."
}
set pins [cts_clock_iterms $memory]

# Break its clock as CLOCK_FAULT asks
switch $::env(CLOCK_FAULT) {
  unclocked {
    foreach iterm $pins {
      $iterm disconnect
    }
    puts "Disconnected the clock pins of [$memory getName]"
  }
  early {
    # Hang the memory on the clock's root, ahead of the whole tree
    lassign [cts_trace [lindex $pins 0]] source
    if { [lindex $source 0] ne "port" } {
      utl::error FLW 961 "The clock of [$memory getName] does not come from a port."
    }
    set root [[$block findBTerm [lindex $source 1]] getNet]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $root
    }
    puts "Connected the clock pins of [$memory getName] to [$root getName]"
  }
  default {
    utl::error FLW 962 "CLOCK_FAULT is unclocked or early, not $::env(CLOCK_FAULT)."
  }
}
write_db $::env(CLOCK_FAULT_DATABASE)
puts "Wrote $::env(CLOCK_FAULT_DATABASE)"
