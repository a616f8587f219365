# layout picture
read_db $::env(LAYOUT_DB)

set height [expr { [[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
set pixels [expr { [info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 1400 }]
save_image -resolution [expr { $height / double($pixels) }] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(LAYOUT_IMAGE)
