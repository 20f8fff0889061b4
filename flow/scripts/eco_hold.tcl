# Hold and slew repair on the routed database, judged one corner at a time
#
# The flow's sessions load both corners, and with both loaded a generated
# clock gets the slow corner's latency up to its gate at the fast corner as
# well. Paths from core_clk into axil_clk then read up to 150 ps short of
# hold where each corner alone meets them (run top-3), and a repair on that
# view added 532 cells and broke setup by 22 ps (run top-4). The flow's
# constraints therefore leave hold from core_clk to axil_clk out, and this
# stage repairs it on the routed database, as sign-off judges it:
#
# - a judge process for each mode and corner (eco_hold_judge.tcl) loads one
#   corner and the mode's sign-off constraints, with the clock gates
#   passing the clock in shift (open_test_enables.tcl), and lists the hold
#   endpoints under the margin and the setup endpoints near it; shift's
#   budgets of the AXI4-Lite inputs against core_clk are seen only there;
# - this session puts one delay cell before each such pin, the smallest
#   that covers the need of both corners and leaves the pin's setup slack
#   above the margin, legalizes it beside the pin, and judges again, for at
#   most ECO_HOLD_ROUNDS rounds;
# - in the first round, a partition's input with setup slack under
#   ECO_PIN_SETUP_WINDOW and more than ECO_PIN_SLEW of slew gets a buffer
#   beside it, since the partition's timing view assumes a sharp edge;
# - slew is repaired first on the extracted parasitics with a margin, a
#   clock net's driver that breaks the margin is given the next drive
#   strength of its kind, and a long signal net still over it gets a
#   repeater halfway along its routed path; then setup, with the margin
#   ECO_HOLD_SETUP_REPAIR_MARGIN;
# - the changed nets are routed again with every other wire kept
#   (eco_route in eco_route.tcl), and the judges run once more on the
#   extraction of the result, for the log; with ECO_HOLD_ROUTE_ALL = 1, or
#   where the kept wires fail, the flow's route steps route the whole
#   block again instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/eco_route.tcl
source $::env(FLOW_SCRIPTS)/legalize.tcl

set ::stage 5_5_hold
set stage $::stage
eco_extract $::env(RESULTS_DIR)/5_4_eco.odb ${stage}_before
set before_spef $::env(RESULTS_DIR)/${stage}_before.spef
eco_report "before the hold stage"

source $::env(FLOW_SCRIPTS)/eco_judge.tcl

# Input ports' buffers further than distance (um) from their pin, on paths
# with setup slack under window (ps): buffer, port, distance, slack, pin x y
proc far_port_buffers { distance window } {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lassign [$iterm getAvgXY] ok x y
    set apart [ord::dbu_to_microns [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
    if { $apart <= $distance } {
      continue
    }
    set output [sta::find_pin "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
    set slack [expr { [get_property $output slack_max] }]
    if { $slack >= $window } {
      continue
    }
    lappend found [list $inst [$bterm getName] $apart $slack $pin_x $pin_y]
  }
  return $found
}

# Note the database before any change, for the route
set pins_before [eco_pins]
set masters [eco_masters]

# Open the global route for edits
remove_fillers
global_route -start_incremental

# Slew on the extracted parasitics, with a margin for the new routes
# The repair reads placement estimates where a net has no extraction (it
# reads wire load models otherwise, and then finds no slew to repair).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $before_spef
}
set ::env(SLEW_MARGIN) $::env(ECO_HOLD_SLEW_MARGIN)
repair_design_helper

# A clock net's slew: the flow's repair leaves clock nets alone, so a driver
# that breaks the margin takes the next drive strength of its own kind
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [string map {\\ {}} [$net getName]] 1
}
set resized [dict create]
foreach { name slew } [eco_slew_over $::env(ECO_HOLD_SLEW_MARGIN)] {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  if { ![dict exists $clock_nets [get_full_name $net]] } {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    utl::warn FLW 975 "Clock net [get_full_name $net] has $slew ps of slew and no single cell driver; left as it is."
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  if { [dict exists $resized [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*x)(\d+)f?(_ASAP7_75t_.*)$} $master -> stem size tail] } {
    utl::warn FLW 976 "Clock driver [$inst getName] ($master) has no drive strengths to choose from."
    continue
  }
  # The next larger size up to twice this one, plain or fast (f):
  # clkbuf_trunk_0, a BUFx12, found no BUFx13 to BUFx16 in run release-11
  # and kept 321 ps of slew on its trunk net at sign-off.
  set bigger NULL
  for { set next [expr { $size + 1 }] } { $next <= 2 * $size && $bigger eq "NULL" } { incr next } {
    foreach variant {"" f} {
      if { $bigger eq "NULL" } {
        set bigger [[ord::get_db] findMaster $stem$next$variant$tail]
      }
    }
  }
  if { $bigger eq "NULL" } {
    utl::warn FLW 977 "Clock driver [$inst getName] ($master) has no larger size."
    continue
  }
  puts "ECO clock net [get_full_name $net]: $slew ps of slew at $name, [$inst getName] from $master to [$bigger getName]"
  $inst swapMaster $bigger
  # The tree's cells stand FIRM, which the legalizer keeps in place: the
  # larger cell then overlapped its neighbour (DPL-0033 at fill, run top-5)
  $inst setPlacementStatus PLACED
  dict set resized [$inst getName] 1
}

# A repeater on each long signal net that the repair leaves over the margin
# repair_design plans its buffers on straight estimated routes, but the nets
# from the core's lower edge to the lanes run round the merger, which blocks
# M1 to M6: in run release-11, place4143/A kept 478.8 ps of slew on a net of
# 89 um between its pins and 308 um of M2 and M3 as routed, and four such
# signal pins were over the limit at sign-off. A repeater halfway between the
# pins then landed at the merger's edge and left 468.2 ps on the first half
# (run release-12, first try). So a net with pins over the margin below,
# whose routed path from its driver is longer than ECO_SLEW_REPEAT_DISTANCE
# (um), gets an ECO_SLEW_BUFFER halfway along that path.

# The routed path from one point of a net's wire to another: its length and
# the point halfway along it (DBU), or an empty list where the net has no
# wire or the two points are not joined in it. The router writes a wire as
# separate segments, which may meet at a segment's end or inside it.
proc route_midpoint { net from_x from_y to_x to_y } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
      || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE } {
      set last {}
    } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $last] && $last ne $point } {
        lappend segments [concat $last $point]
      }
      set last $point
    }
  }
  if { ![llength $segments] } {
    return {}
  }
  # Nodes: every segment end; each segment is cut where a node lies on it
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set nodes [list $x1 $y1] 1
    dict set nodes [list $x2 $y2] 1
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on {}
    dict for { node _ } $nodes {
      lassign $node nx ny
      if { $nx >= min($x1, $x2) && $nx <= max($x1, $x2) && $ny >= min($y1, $y2) && $ny <= max($y1, $y2) } {
        lappend on [list [expr { abs($nx - $x1) + abs($ny - $y1) }] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for { set i 1 } { $i < [llength $on] } { incr i } {
      set a [lindex $on [expr { $i - 1 }] 1]
      set b [lindex $on $i 1]
      set length [expr { [lindex $on $i 0] - [lindex $on [expr { $i - 1 }] 0] }]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  # The nodes nearest the two points
  foreach { name px py } [list start $from_x $from_y end $to_x $to_y] {
    set best {}
    dict for { node _ } $nodes {
      set apart [expr { abs([lindex $node 0] - $px) + abs([lindex $node 1] - $py) }]
      if { ![llength $best] || $apart < [lindex $best 0] } {
        set best [list $apart $node]
      }
    }
    set $name [lindex $best 1]
  }
  # Shortest path over the wire (Dijkstra; the wires are small)
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  while { [llength $open] } {
    set node [lindex $open 0]
    foreach other $open {
      if { [dict get $distance $other] < [dict get $distance $node] } {
        set node $other
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    if { $node eq $end } {
      break
    }
    if { ![dict exists $edges $node] } {
      continue
    }
    foreach edge [dict get $edges $node] {
      lassign $edge other length
      if { [dict exists $done $other] } {
        continue
      }
      set through [expr { [dict get $distance $node] + $length }]
      if { ![dict exists $distance $other] || $through < [dict get $distance $other] } {
        if { ![dict exists $distance $other] } {
          lappend open $other
        }
        dict set distance $other $through
        dict set previous $other $node
      }
    }
  }
  if { ![dict exists $done $end] } {
    return {}
  }
  set path [list $end]
  while { [lindex $path 0] ne $start } {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set total [dict get $distance $end]
  set half [expr { $total / 2.0 }]
  foreach node $path {
    if { [dict get $distance $node] >= $half } {
      break
    }
    set before $node
  }
  if { $node eq $start } {
    return [list $total {*}$start]
  }
  # Halfway lies on the step from before to node
  lassign $before bx by
  lassign $node nx ny
  set into [expr { $half - [dict get $distance $before] }]
  set x [expr { $bx + ($nx > $bx ? 1 : ($nx < $bx ? -1 : 0)) * $into }]
  set y [expr { $by + ($ny > $by ? 1 : ($ny < $by ? -1 : 0)) * $into }]
  return [list $total [expr { round($x) }] [expr { round($y) }]]
}

# The pins over the limit less ECO_SLEW_REPEAT_MARGIN (%), by net: the
# whole route moves these nets after the stage, which left
# u_merger/scan_in[2], under the stage's slew margin before it, at 367.0 ps
# in release-12's first try. One repeater, halfway along the route to the
# furthest of a net's pins, drives all of that net's pins over the margin.
set over_by_net [dict create]
foreach { name slew } [eco_slew_over $::env(ECO_SLEW_REPEAT_MARGIN)] {
  lassign [cell_pin $name] sink iterm
  if { $iterm eq "NULL" } {
    puts "ECO slew: $name ($slew ps) is no cell pin; left"
    continue
  }
  # A driver's own pin is listed too, and handed to insert_buffer as a load
  # it joins the driver to the repeater's output: in release-12's second
  # try, 61 nets so got two drivers.
  if { ![$iterm isInputSignal] } {
    continue
  }
  set net [$iterm getNet]
  if { [dict exists $clock_nets [string map {\\ {}} [$net getName]]] } {
    continue
  }
  dict lappend over_by_net [$net getName] [list $name $slew $sink $iterm]
}
set repeaters {}
dict for { net_name pins } $over_by_net {
  set net [$block findNet $net_name]
  set from {}
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      lassign [$other getAvgXY] ok from_x from_y
      set from [list $from_x $from_y]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set from [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { [llength $from] != 2 } {
    puts "ECO slew: net $net_name has no single driver to measure from; left"
    continue
  }
  lassign $from from_x from_y
  # The furthest pin along the route
  set furthest {}
  foreach pin $pins {
    lassign $pin name slew sink iterm
    lassign [$iterm getAvgXY] ok x y
    set route [route_midpoint $net $from_x $from_y $x $y]
    if { [llength $route] != 3 } {
      puts "ECO slew: $name ($slew ps) has no routed path from its driver; left"
      continue
    }
    if { ![llength $furthest] || [lindex $route 0] > [lindex $furthest 1 0] } {
      set furthest [list $pin $route]
    }
  }
  if { ![llength $furthest] } {
    continue
  }
  lassign $furthest pin route
  lassign $pin name slew
  lassign $route length mid_x mid_y
  set length [ord::dbu_to_microns $length]
  if { $length < $::env(ECO_SLEW_REPEAT_DISTANCE) } {
    puts [format "ECO slew: %s (%.1f ps) is %.1f um from its driver as routed; left" $name $slew $length]
    continue
  }
  set name_new eco_slew_[expr { [llength $repeaters] + 1 }]
  set cell [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [lmap pin $pins { lindex $pin 2 }] \
    -location [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]] \
    -buffer_name $name_new -net_name ${name_new}_net]
  lappend repeaters [sta::sta_to_db_inst $cell]
  puts [format "ECO slew: %s %s at (%.1f, %.1f), halfway along the %.1f um route to %s (%.1f ps), for %d pins" \
    $name_new $::env(ECO_SLEW_BUFFER) [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y] $length $name $slew \
    [llength $pins]]
}
# No net may have two drivers after the repeaters
set multi [eco_multi_driven $block]
if { [llength $multi] } {
  utl::error FLW 978 "[llength $multi] nets have more than one driver after the slew repeaters, such as [lindex $multi 0]."
}
if { [llength $repeaters] } {
  legalize_only $repeaters
}

# Setup with a margin for the route after the stage
# Routed whole again after the stage, trial top-5 lost 15.7 ps of setup and
# 9.5 ps of hold at the fast corner against the stage's own view.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_HOLD_SETUP_REPAIR_MARGIN)
repair_timing_helper -setup

# A buffer at each port whose input buffer stands far from it
# The placer puts a port's buffer by its loads, so the port's driver meets the
# long wire. m_axis_tready's buffer stood 104 um from its pin, behind 56.6 ps
# of port delay, and the clock gate's enable it feeds missed setup (run
# release-7, after the tree: +6.2 ps, then +22.0 ps with the buffer moved).
# Moving the input buffer to the port, as this stage first did, left it
# driving both wires after the stage's slew repair: in run release-8,
# scan_in[2]'s BUFx4f, moved 70.8 um, drove the wire on to lane 1's feed
# buffer at 338.2 ps of slew. A new buffer at the port takes the port's wire
# and leaves the input buffer where it stands.
set moved {}
set port_fed 0
set core [$block getCoreArea]
foreach item [far_port_buffers $::env(ECO_PORT_BUFFER_DISTANCE) $::env(ECO_PIN_SETUP_WINDOW)] {
  lassign $item inst port apart slack x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - 2000) }]
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  incr port_fed
  set name eco_port_$port_fed
  set cell [insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins $input \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  set new_inst [sta::sta_to_db_inst $cell]
  lappend moved $new_inst
  puts [format "ECO port: %s %s at %s, before %s %.1f um away (setup slack %.1f ps)" \
    [$new_inst getName] $::env(ECO_PIN_BUFFER) $port [$inst getName] $apart $slack]
}
if { [llength $moved] } {
  legalize_only $moved
}

# Delay cells before the hold endpoints under the margin
set inserted 0
set fed 0
set skipped {}
for { set round 1 } { $round <= $::env(ECO_HOLD_ROUNDS) } { incr round } {
  set odb $::env(OBJECTS_DIR)/${stage}_round_$round.odb
  orfs_write_db $odb
  set found [judge $odb $before_spef $round]
  set new_cells {}

  # A partition's input that closes setup with little to spare and sees a
  # slow edge gets a buffer beside it. The partition's view is made for a
  # sharp edge: at 227 ps of slew on lane 3's scan input, the top read
  # +31.1 ps where flat timing read -24.7 ps (run release-5), as the lane's
  # own input buffer took 183.7 ps.
  if { $round == 1 } {
    dict for { pin slack } [dict get $found setup] {
      if { $slack >= $::env(ECO_PIN_SETUP_WINDOW) } {
        continue
      }
      lassign [cell_pin $pin] sink iterm
      if { $iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set slew [get_property $sink slew_max]
      if { $slew <= $::env(ECO_PIN_SLEW) } {
        continue
      }
      incr fed
      set new_inst [buffer_before $sink $iterm $::env(ECO_PIN_BUFFER) eco_pin_$fed]
      lappend new_cells $new_inst
      puts [format "ECO pin: %s %s before %s (setup slack %.1f ps, slew %.1f ps)" \
        [$new_inst getName] $::env(ECO_PIN_BUFFER) $pin $slack $slew]
    }
  }

  lappend new_cells {*}[place_hold_cells $found]
  if { ![llength $new_cells] } {
    break
  }
  legalize_only $new_cells
}
puts "ECO hold stage put $fed buffers before partition pins, $inserted delay cells before hold endpoints, and left [llength $skipped]"
if { $round > $::env(ECO_HOLD_ROUNDS) } {
  puts "ECO hold stage used all $::env(ECO_HOLD_ROUNDS) rounds: the judges after the route tell what is left"
}

set multi [eco_multi_driven $block]
if { [llength $multi] } {
  utl::error FLW 979 "[llength $multi] nets have more than one driver after the hold stage's edits, such as [lindex $multi 0]."
}

# Route the changed nets with every other wire kept, or the whole block
set ::env(ECO_ROUTE_ALL) $::env(ECO_HOLD_ROUTE_ALL)
set ::env(ECO_DRT_KEPT_ITERATIONS) $::env(ECO_HOLD_DRT_ITERATIONS)
set ::env(ECO_DRT_ACCESS_RETRIES) $::env(ECO_HOLD_ACCESS_RETRIES)
eco_route $stage $pins_before $masters

# Judge the routed result on its extraction, for the log
judge $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/${stage}_after.spef routed
