# northeast notch
# The northeast third of the core box, in both directions, is held for the
# next variant's analog front end, so it is closed to cells, straps and wires.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# The edges snap outward to the site and row grid, so the notch always holds
# the whole northeast third.
set notch_x [expr { [$core xMin] + int(floor(2.0 * [$core dx] / 3.0 / $site_width)) * $site_width }]
set notch_y [expr { [$core yMin] + int(floor(2.0 * [$core dy] / 3.0 / $row_height)) * $row_height }]

# rows cut back
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $notch_y || [$box xMax] <= $notch_x } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr { ($notch_x - $row_x) / $spacing }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# blockage and obstructions
odb::dbBlockage_create $block $notch_x $notch_y [$core xMax] [$core yMax]

# The Metal1 rail on the notch's south edge feeds the row below it, so the
# Metal1 obstruction starts 1 um higher.
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set bottom $notch_y
  if { [$layer getName] == "Metal1" } {
    set bottom [expr { $notch_y + [$block getDbUnitsPerMicron] }]
  }
  odb::dbObstruction_create $block $layer $notch_x $bottom [$core xMax] [$core yMax]
}

utl::info FLW 910 [format "notch from (%.2f, %.2f) to the core's northeast corner" \
  [expr { $notch_x / double([$block getDbUnitsPerMicron]) }] \
  [expr { $notch_y / double([$block getDbUnitsPerMicron]) }]]

# scan flops
source $::env(MANDREL_SCRIPTS)/scan_swap.tcl

# hold delays released
# This OpenROAD stops repair_design with RSZ-3006 on any net that has a
# dont_touch load, and global_connect passes over dont_touch cells, so the
# hold from keep_cells.tcl ends here, after remove_buffers.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
