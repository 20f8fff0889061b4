# Top with lane 1 moved 8 um east, which widens its west channel past the limit

read_db $::env(DATABASE)

# Move the lane and keep it fixed
set lane [[ord::get_db_block] findInst u_lane1]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr { $x + [ord::microns_to_dbu 8] }] $y
$lane setPlacementStatus FIRM
puts "Moved u_lane1 8 um east"

write_db $::env(OUTPUT)
