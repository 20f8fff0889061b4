# Placed timing at the slow corner, and a picture

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc constraints/$::env(DESIGN_NAME).func.sdc
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Summarize setup and hold in functional mode
set report_dir build/$::env(DESIGN_NAME)
set report $report_dir/place_timing.rpt
puts "Writing $report"
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 10

# Report the loops that the specification names
if { [env_var_exists_and_non_empty LOOP_REGISTERS] } {
  set loop [get_cells $::env(LOOP_REGISTERS)]
  puts "Loop through [llength $loop] registers ($::env(LOOP_REGISTERS))"
  report_checks -path_delay max -scenes slow -from $loop -to $loop \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -scenes slow -from $loop -to $loop \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Count the cells by kind
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    SDFH* { dict incr counts scan_flops }
    DFF* { dict incr counts other_flops }
    ICG* { dict incr counts clock_gates }
    TAPCELL* { dict incr counts taps }
    *_ASAP7_75t_SL { dict incr counts slvt_cells }
    default {
      if { [[$inst getMaster] isBlock] } {
        dict incr counts macros
      }
    }
  }
  dict incr counts all
}
dict for {kind count} $counts {
  puts "cells $kind: $count"
}

# Save a picture of the placement
set box [[ord::get_db_block] getBBox]
set size [ord::dbu_to_microns [expr { max([$box getDX], [$box getDY]) }]]
save_image -resolution [expr { $size / 1200.0 }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $report_dir/$::env(DESIGN_NAME)_placed.png
