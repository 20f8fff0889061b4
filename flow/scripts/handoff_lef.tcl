# Abstract of the tile

set output $::env(OUTPUT)
if { ![file readable $::env(TILE_ODB)] } {
  puts "FAIL  cannot read $::env(TILE_ODB)"
  exit 1
}
puts "handoff_lef: reading $::env(TILE_ODB)"
read_db $::env(TILE_ODB)

# Block every routing layer that the tile uses over its whole outline
write_abstract_lef -bloat_occupied_layers $output
puts "handoff_lef: wrote $output"
