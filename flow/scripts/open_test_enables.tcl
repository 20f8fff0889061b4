# Open the clock gates' test enables to timing, in a mode that holds scan_en at 1
#
# An ICG cell whose SE is held at 1 passes no rising clock edge in OpenSTA:
# the constant selects the cell's conditional CLK-to-GCLK arc, which falls
# only. In shift, every register behind a clock gate, the whole AXI4-Lite
# side behind the divider's gate among them, is then unclocked in the flow's
# own sessions, while sign-off times them with the gates passing the clock.
# The port budgets then also count from another mean arrival: on run
# release-11's top, core_clk reached 463 registers in such a session and
# 4,042 with this proc, and only then was the reference register the one
# that sign-off chose (u_lend_stage0.to_east_rsp_group[152]).
#
# Called after the design is read and before the mode's constraints, it
# gives every clock gate's SE pin an unknown value, so that the scan flops'
# own SE pins keep the mode's value while the gates pass the clock. Returns
# the pins' full names; with none found it stops, since then the session
# would time shift without its gated registers. Reading the constraints
# then warns once for each such pin that the propagated scan_en differs
# from its unknown value (STA-1521).
proc open_test_enables { } {
  set pins {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  }
  if { ![llength $pins] } {
    error "open_test_enables: no clock gate's SE pin was found"
  }
  set_logic_dc $pins
  return [lmap pin $pins { get_full_name $pin }]
}
