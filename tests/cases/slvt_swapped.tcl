# Partition with every other cell swapped to SLVT, which check_slvt must reject

read_db $::env(DATABASE)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Swap every other cell that has an SLVT twin
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![regsub {_(R|L)$} $name _SL twin_name] } {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin eq "NULL" || [incr count] % 2 } {
    continue
  }
  if { [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"

write_db $::env(OUTPUT)
