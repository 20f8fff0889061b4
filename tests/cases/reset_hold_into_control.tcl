# Synthesized top with CONTROL bit 0 loaded through the hold synchronizer's output

set netlist $::env(NETLIST)
set output $::env(OUTPUT)
set hold_net "\\u_clocking.hold_sync_n "

set file [open $netlist]
set text [read $file]
close $file

# Find the module header, the hold net and the flop of CONTROL bit 0
set header [string first "module spmm_tile(" $text]
set header_end [expr { [string first ");" $text $header] + 2 }]
set flop [string first "\\u_regfile.control_q\[0\]" $text]
set flop_end [string first ";" $text $flop]
set d_open [expr { [string first ".D(" $text $flop] + 3 }]
set d_close [expr { [string first ")" $text $d_open] - 1 }]
if { $header < 0 || $flop < 0 || $d_open < 3 || $d_open > $flop_end } {
  error "$netlist has no module spmm_tile or no flop of u_regfile.control_q\[0\] with a D pin"
}
if { [string first "wire $hold_net;" $text] < 0 } {
  error "$netlist has no net u_clocking.hold_sync_n"
}
set d_net [string range $text $d_open $d_close]
puts "Gating $d_net into u_regfile.control_q\[0\] with u_clocking.hold_sync_n"

# Add the gate before endmodule
set module_end [string last "endmodule" $text]
set gate "  AND2x2_ASAP7_75t_R hold_into_control (\n    .A($d_net),\n    .B($hold_net),\n    .Y(hold_into_control_d)\n  );\n"
set text "[string range $text 0 $module_end-1]$gate[string range $text $module_end end]"

# Move the flop's D pin to the gate
set text [string replace $text $d_open $d_close hold_into_control_d]

# Declare the gate's output after the header
set text "[string range $text 0 $header_end-1]\n  wire hold_into_control_d;[string range $text $header_end end]"

set file [open $output w]
puts -nonewline $file $text
close $file
puts "Wrote $output"
