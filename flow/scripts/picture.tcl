# Layout picture of a routed level

read_db $::env(PICTURE_ODB)

# Save the routed layout without the supply grid, 480 pixels on its long side
set box [[ord::get_db_block] getBBox]
set size [ord::dbu_to_microns [expr { max([$box getDX], [$box getDY]) }]]
save_image -resolution [expr { $size / 480.0 }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
puts "Saved $::env(PICTURE_FILE)"
