# spmm_tile constraints

# Core clock
# The mode's own file sets period (ps) and scan_enable (0, 1, or empty).
create_clock -name core_clk -period $period [get_ports core_clk]

# AXI4-Lite clock
if {$scan_enable ne 1} {
  # axil_clk is the divider gate's output and rises at every other core_clk
  # rising edge. In shift the gate passes core_clk itself.
  create_generated_clock -name axil_clk -source [get_ports core_clk] \
    -edges {1 2 5} [get_pins u_clocking.u_axil_gate.u_icg/GCLK]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
if {$scan_enable ne ""} {
  # Hold scan_en at the mode's value, so functional paths and shift paths are
  # each timed only in their own mode.
  set_case_analysis $scan_enable [get_ports scan_en]
} else {
  # scan_en is constant in both signed-off modes, so its own paths to the scan
  # flops and clock gates are timed in neither. The flow leaves their setup
  # out of its repairs and keeps their hold.
  set_false_path -setup -from [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Slew limit of the cells' own views, on the partitions' pins too
# Their views set none, so a wire from a scan port to a lane reached 1 ns of
# slew at the lane's pin without a repair.
set_max_transition 320 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid
  m_axis_tready scan_en scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid
  axil_phase scan_out*}]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
  s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
  s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
if {$scan_enable eq 1} {
  set_input_delay {*}$core_clock -max 2000 [concat $core_inputs $axil_inputs]
  set_input_delay {*}$core_clock -min 0 [concat $core_inputs $axil_inputs]
  set_output_delay {*}$core_clock -max 2000 [concat $core_outputs $axil_outputs]
  set_output_delay {*}$core_clock -min 0 [concat $core_outputs $axil_outputs]
} else {
  set_input_delay {*}$core_clock -max 400 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 450 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs
  set axil_clock [at_mean_arrival axil_clk]
  set_input_delay {*}$axil_clock -max 940 $axil_inputs
  set_input_delay {*}$axil_clock -min 0 $axil_inputs
  set_output_delay {*}$axil_clock -max 940 $axil_outputs
  set_output_delay {*}$axil_clock -min 0 $axil_outputs
}

# Reset inputs
set resets [get_ports {core_rst_n axil_rst_n}]

# Synchronizer clears
# The resets assert asynchronously and release through their synchronizers,
# so the paths to the synchronizers' clear pins are bounded to one period
# from the pin instead of timed against a clock. The synchronizers take any
# arrival, so these paths have no hold check.
set reset_clears [get_pins {u_clocking.u_*_sync.*/RESETN}]
set_max_delay 943 -ignore_clock_latency -from $resets -to $reset_clears
set_false_path -hold -from $resets -to $reset_clears

# The resets reach the first flop after each synchronizer and the held
# handshake outputs only through the synchronizers' clear arcs, which the
# timing analysis doesn't trace, so these paths need no exception. make
# reset-paths traces the clear arcs and lists every such endpoint.
