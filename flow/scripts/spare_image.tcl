# layout pictures of the spare cells: the chip, and the clusters alone
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { [[$block getBBox] getDY] / double($dbu) }]
save_image -resolution [expr { $height / 800.0 }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/Metal1 false} $::env(LAYOUT_IMAGE)

# The other standard cells and the wires go from the picture (not from the
# database on disk), so that the clusters stand out among the macros.
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } elseif { ![$inst isBlock] && ![$inst isPad] && [string match CORE* [[$inst getMaster] getType]] } {
    odb::dbInst_destroy $inst
  }
}
if { $spares == 0 } {
  utl::error FLW 1055 "no spare cells to show in $::env(LAYOUT_DB)"
}
set options {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $option false]
}
save_image -resolution [expr { $height / 800.0 }] {*}$options -display_option {Misc/Instances/Blockages true} \
  [file rootname $::env(LAYOUT_IMAGE)]_spares.png
