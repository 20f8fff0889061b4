# Synthesis with clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the reset copies
# The divider's reset flop takes the same input as the core reset's second
# flop, and the three lend stages' flops share one input, so opt_merge
# folded the divider's copy into the original, and opt_dff the three lend
# bits into one. Only their wires stayed (run release-3). The lend bits are
# split into flops of their own, and every copy and the original are kept.
yosys proc
simplemap w:lend_rst_q {%ci1:+[Q]}
setattr -set keep 1 w:core_stage2_q w:divider_rst_q %u w:lend_rst_q %u {%ci1:+[Q]} c:* %i

# Elaborate and flatten
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Gate register banks that share an enable
# The test enable is tied low here and moved to scan_en when the flops are
# swapped for scan flops after the floorplan.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_BITS)

# Name flops after their registers
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Map latches and flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Drop the parameters on the partitions' instances
# The front end keeps a black box's local parameters on its instances, and
# the netlist readers downstream take none on a macro.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  set names [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]]
  foreach name $names {
    setparam -unset [string range $name 11 end] t:$module
  }
}

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
