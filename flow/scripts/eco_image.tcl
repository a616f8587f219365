# layout pictures of the ECO: the chip, and its new cells alone
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells {}
set changes [open $::env(ECO_CHANGES)]
while { [gets $changes line] >= 0 } {
  lassign $line kind name
  set inst [$block findInst $name]
  if { $kind == "added" && $inst != "NULL" && ![[$inst getMaster] isFiller] } {
    lappend cells $inst
  }
}
close $changes
if { [llength $cells] == 0 } {
  utl::error FLW 1030 "no ECO cells to show in $::env(LAYOUT_DB)"
}
set height [expr { [[$block getBBox] getDY] / double($dbu) }]
save_image -resolution [expr { $height / 800.0 }] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/Metal1 false} $::env(LAYOUT_IMAGE)

# The other standard cells and the wires go from the picture (not from the
# database on disk), so that the ECO's cells stand out among the macros.
set keep [dict create]
foreach inst $cells {
  dict set keep $inst 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $keep $inst] && ![$inst isBlock] && ![$inst isPad] && [string match CORE* [[$inst getMaster] getType]] } {
    odb::dbInst_destroy $inst
  }
}
set options {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $option false]
}
save_image -resolution [expr { $height / 800.0 }] {*}$options [file rootname $::env(LAYOUT_IMAGE)]_cells.png

# a closer view of the two groups: the register and read-back logic, and
# the enables with the score masks
foreach group {register score} pattern {{*scale_enable* eco_read_*} {*score_enable* eco_score_mask_*}} {
  set xs {}
  set ys {}
  foreach inst $cells {
    foreach item $pattern {
      if { [string match $item [$inst getName]] } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set area [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { expr { $value / double($dbu) } }]
  lassign $area x0 y0 x1 y1
  set area [list [expr { $x0 - 20 }] [expr { $y0 - 20 }] [expr { $x1 + 20 }] [expr { $y1 + 20 }]]
  save_image -area $area -resolution [expr { ($y1 - $y0 + 40) / 600.0 }] {*}$options \
    [file rootname $::env(LAYOUT_IMAGE)]_$group.png
}
