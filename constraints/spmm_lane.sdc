# spmm_lane constraints

# Core clock
# The mode's own file sets period (ps), scan_enable (0, 1, or empty) and
# port_driver.
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# The memories have only a typical view, so their derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port drivers and loads
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
} else {
  set_input_transition 20 [all_inputs]
}
set_load 8 [all_outputs]

# Partition budget: the outside 60% of the period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
