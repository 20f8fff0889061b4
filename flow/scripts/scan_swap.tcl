# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded_pattern *[env_var_or_empty SCAN_EXCLUDE]*

# Swap every plain flop for the scan flop of its drive and threshold
# odb swapMaster needs equal pin lists, so each scan flop is created beside
# the plain one, takes over its connections and then its name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  if { [env_var_exists_and_non_empty SCAN_EXCLUDE] && [string match $excluded_pattern $name] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Swapped $swapped flops for scan flops, kept $kept out of scan"

# Move every clock gate's test enable to scan_en
# Synthesis ties the gates that it inserts low, and every gate must pass the
# clock while scan_en is high.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICGx* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] ne $scan_enable } {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}
puts "Connected the test enable of $gates clock gates to scan_en"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}
