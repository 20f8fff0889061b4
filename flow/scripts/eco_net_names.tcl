# Net names that clash with instance names

# The clock hooks of route-1 gave each delay and trunk buffer's output net
# the buffer's own name, which Verilog does not allow, so no tool could read
# the top's netlist. Renaming the nets leaves every shape as it is.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Rename each net that shares its name with an instance
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    set new_name ${name}_net
    while { [$block findNet $new_name] ne "NULL" } {
      append new_name _
    }
    $net rename $new_name
    puts "Renamed net $name to $new_name"
    incr renamed
  }
}
puts "Renamed $renamed nets"

# Write the database, the netlist and the parasitics again
write_db $::env(ECO_ODB)
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
