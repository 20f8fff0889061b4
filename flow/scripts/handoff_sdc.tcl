# Constraints of a level in one mode, written out flat

set level $::env(LEVEL)
set mode $::env(MODE)
set output $::env(OUTPUT)
set sdc_file constraints/$level.$mode.sdc

# Check every input before reading
set missing 0
if { [llength $::env(LIBERTY)] == 0 } {
  puts "FAIL  no Liberty files given"
  incr missing
}
foreach file [concat $::env(LIBERTY) [list $sdc_file $::env(NETLIST) $::env(SPEF)]] {
  if { ![file readable $file] } {
    puts "FAIL  cannot read $file"
    incr missing
  }
}
if { $missing } {
  exit 1
}

# Read the slow corner and the level's final netlist and parasitics
suppress_msg 1212
puts "handoff_sdc: $level, mode $mode, [llength $::env(LIBERTY)] Liberty files"
foreach file $::env(LIBERTY) {
  read_liberty $file
}
puts "handoff_sdc: reading $::env(NETLIST) and $::env(SPEF)"
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Read the mode's constraints with the built tree
# The port budgets then count from the registers' propagated mean arrival,
# and the written file names the register chosen as each budget's reference.
set ::clock_tree_built 1
puts "handoff_sdc: reading $sdc_file"
read_sdc $sdc_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints with their origin
write_sdc -no_timestamp -digits 4 $output.tmp
set input [open $output.tmp]
set file [open $output w]
puts $file "# Written by flow/scripts/handoff_sdc.tcl from $sdc_file on $::env(NETLIST)"
puts $file "# with $::env(SPEF) at the slow corner; the port budgets refer to the registers named below"
puts -nonewline $file [read $input]
close $input
close $file
file delete $output.tmp
puts "handoff_sdc: wrote $output"
