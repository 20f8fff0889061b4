# Timing view of the tile, one corner a session

set corner $::env(CORNER)
set output $::env(OUTPUT)
set liberty_files $::env(LIBERTY)
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_merger merger}

# Check every input before reading
set missing 0
if { [llength $liberty_files] == 0 } {
  puts "FAIL  no Liberty files given"
  incr missing
}
foreach file [concat $liberty_files [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) \
  $::env(MERGER_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF) $::env(MERGER_SPEF)]] {
  if { ![file readable $file] } {
    puts "FAIL  cannot read $file"
    incr missing
  }
}
if { $missing } {
  exit 1
}

# Read the corner's libraries only
# With several corners loaded, the fast view would take the slow delays. The
# kit repeats warning 1212 thousands of times.
suppress_msg 1212
puts "handoff_liberty: $corner corner, [llength $liberty_files] Liberty files"
foreach file $liberty_files {
  read_liberty $file
}

# Link the top with each partition's own netlist
foreach level {top lane merger} {
  set netlist $::env([string toupper $level]_NETLIST)
  puts "handoff_liberty: reading $netlist"
  read_verilog $netlist
}
link_design spmm_tile
foreach {path level} $partitions {
  set inst [sta::find_instance $path]
  if { $inst eq "NULL" || [$inst is_leaf] } {
    puts "FAIL  $path is not linked to the netlist of spmm_$level"
    exit 1
  }
}

# Read the top's parasitics first, then each partition's at its instances
# In the other order the top's part of every boundary net stands alone.
puts "handoff_liberty: reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach {path level} $partitions {
  puts "handoff_liberty: reading $::env([string toupper $level]_SPEF) at $path"
  read_spef -path $path $::env([string toupper $level]_SPEF)
}
report_parasitic_annotation

# Constrain the model with the core clock alone
# write_timing_model relates an arc only to a clock defined on a port. With
# axil_clk generated at the divider's gate, the AXI4-Lite ports would get no
# arcs, so core_clk is traced through the gate instead. The driving cell is
# left out, because write_timing_model counts it into every arc, and the port
# delays, loads and derates are left out, because it sets them aside.
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]

# Keep the exceptions of the flow constraints
set_false_path -setup -from [get_ports scan_en]
set resets [get_ports {core_rst_n axil_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The tile's own derates, which the arcs take below
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Write the view with its origin
set library spmm_tile_$corner
puts "handoff_liberty: writing $output"
write_timing_model -library_name $library -cell_name spmm_tile $output.tmp

# Measure the arcs again with the derates, and put them into the view
# The fast view serves hold, so its outputs take their earliest arrival; the
# others serve setup. The arcs carry the tile's derates, so the chip derates
# the tile's cell by 1.0.
source [file dirname [info script]]/view_arcs.tcl
set role [expr { $corner eq "fast" ? "hold" : "setup" }]
puts "handoff_liberty: [view_arcs_apply $output.tmp $output.arcs core_clk $role 1.0]"
file delete $output.tmp
file rename $output.arcs $output.tmp
set input [open $output.tmp]
set file [open $output w]
puts $file "/* Written by flow/scripts/handoff_liberty.tcl, $corner corner, flat from the\
  netlists and SPEF of the top ($::env(TOP_NETLIST)), the lane ($::env(LANE_NETLIST))\
  and the merger ($::env(MERGER_NETLIST)), with core_clk on its port traced through the\
  divider's gate and no driving cell, arcs derated for $role (flow/scripts/view_arcs.tcl) */"
puts -nonewline $file [read $input]
close $input
close $file
file delete $output.tmp
puts "handoff_liberty: wrote $output"
