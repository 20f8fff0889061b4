# Net drivers of the routed lane

read_db $::env(B0_BASE)/6_final.odb
set block [ord::get_db_block]

# Write each signal net with the instance and pin that drive it
set output [open $::env(B0_NETS) w]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      puts $output "[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
    }
  }
}
close $output
puts "Wrote the drivers of [llength [$block getNets]] nets to $::env(B0_NETS)"
