# SRAM placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pair_channel 110.0
set back_gap 20.0
set halo 40.0
set edge_gap 20.0

proc microns { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc row_above { y } {
  set core [[ord::get_db_block] getCoreArea]
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set rows [expr { int(ceil(($y - [$core yMin]) / double($height))) }]
  return [expr { [$core yMin] + $rows * $height }]
}

proc site_below { x } {
  set core [[ord::get_db_block] getCoreArea]
  set width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set sites [expr { int(floor(($x - [$core xMin]) / double($width))) }]
  return [expr { [$core xMin] + $sites * $width }]
}

proc place_sram { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc keep_out { x0 y0 x1 y1 } {
  if { $x1 > $x0 && $y1 > $y0 } {
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
  }
}

# The tree builder merges touching hard blockages and macros and keeps only
# the bounding box of each group, so a hard blockage that joined a column's
# macros would close its pair channels to clock buffers. A keep-out that only
# needs to hold the global placer off is soft.
proc soft_keep_out { x0 y0 x1 y1 } {
  if { $x1 > $x0 && $y1 > $y0 } {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# macros by kind
set line_buffers {}
set sigma_table {}
set event_fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      if { ![regexp {u_line_buffer_([0-7])} [$inst getName] -> index] } {
        utl::error FLW 920 "512x64 macro [$inst getName] is not in a line buffer"
      }
      lappend line_buffers [list $index $inst]
    }
    RM_IHPSG13_1P_512x16_c2_bm_bist { lappend sigma_table $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend event_fifo $inst }
  }
}
if { [llength $line_buffers] != 8 || [llength $sigma_table] != 1 || [llength $event_fifo] != 1 } {
  utl::error FLW 921 "expected 8 line buffers, 1 table and 1 FIFO, found\
    [llength $line_buffers], [llength $sigma_table] and [llength $event_fifo]"
}
set line_buffers [lsort -integer -index 0 $line_buffers]

# column geometry
set buffer_master [[lindex $line_buffers 0 1] getMaster]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
# The columns stand off the core's west and east edges. The macros block
# Metal2 to Metal4, so the pixel and test pads beside the columns and the
# nets that pass round a column's ends need a vertical channel inside the
# core. Flush with the edges, global route overflowed in the ring beside them.
set west_x [site_below [expr { [$core xMin] + [microns $edge_gap] }]]
set east_x [site_below [expr { [$core xMax] - $buffer_width - [microns $edge_gap] }]]
set spine_x0 [expr { $west_x + $buffer_width }]
set spine_x1 $east_x

set pair_y {}
set y [$core yMin]
foreach pair {0 1} {
  set lower_y $y
  set upper_y [row_above [expr { $lower_y + $buffer_height + [microns $pair_channel] }]]
  lappend pair_y [list $lower_y $upper_y]
  set y [row_above [expr { $upper_y + $buffer_height + [microns $back_gap] }]]
}
set column_top [expr { [lindex $pair_y end 1] + $buffer_height }]

# line buffers
# Buffers 0 to 3 stand in the west column and 4 to 7 in the east one, in
# facing pairs from the south edge up. The lower macro of a pair is mirrored
# so that both pin edges face the channel with the capture registers.
foreach entry $line_buffers {
  lassign $entry index inst
  set x [expr { $index < 4 ? $west_x : $east_x }]
  set pair [expr { ($index % 4) / 2 }]
  set upper [expr { $index % 2 }]
  set y [lindex $pair_y $pair $upper]
  place_sram $inst $x $y [expr { $upper ? "R0" : "MX" }]
}

# line buffer keep-outs
# Halos face the spine and the top of the columns. The pin edges inside a pair
# get none and the pair channel no blockage, because the capture registers
# must sit right at A_DOUT. The gap between the backs of two pairs is blocked.
set halo_dbu [microns $halo]
foreach x [list $west_x $east_x] {
  set x1 [expr { $x + $buffer_width }]
  foreach pair {0 1} {
    lassign [lindex $pair_y $pair] lower_y upper_y
    foreach y [list $lower_y $upper_y] {
      if { $x == $west_x } {
        keep_out $x1 $y [expr { $x1 + $halo_dbu }] [expr { $y + $buffer_height }]
      } else {
        keep_out [expr { $x - $halo_dbu }] $y $x [expr { $y + $buffer_height }]
      }
    }
  }
  if { $x == $west_x } {
    soft_keep_out [$core xMin] [$core yMin] $x $column_top
  } else {
    soft_keep_out $x1 [$core yMin] [$core xMax] $column_top
  }
  set gap_y0 [expr { [lindex $pair_y 0 1] + $buffer_height }]
  set gap_y1 [lindex $pair_y 1 0]
  keep_out $x $gap_y0 $x1 $gap_y1
  if { $x == $west_x } {
    keep_out $x $column_top [expr { $x1 + $halo_dbu }] [expr { $column_top + $halo_dbu }]
  } else {
    keep_out [expr { $x - $halo_dbu }] $column_top $x1 [expr { $column_top + $halo_dbu }]
  }
}

# reciprocal-sigma table, east end of the band below the notch, pins west
# Centred above the spine, the table stood in the spine's mouth and left the
# datapath two passages of 77 um round it. In run 31 the binomial column's
# adder was placed split round it (its last gates south of the macro, the
# quartic registers north of it, 0.46 to 0.50 pF between them) and a clock
# net of the register tree ran round it on 0.67 pF, 1.2 ns late. At the
# east end of the band, turned with its pins to the west, it leaves the
# mouth open and faces the band's logic. Its keep-outs stay apart from the
# east column's and from the notch, since the tree builder would merge
# touching hard blockages into one box and close the band to clock buffers.
set table [lindex $sigma_table 0]
set table_width [[$table getMaster] getHeight]
set table_height [[$table getMaster] getWidth]
set table_gap [microns 10.0]
set table_x [site_below [expr { [$core xMax] - $table_width - [microns $edge_gap] }]]
set table_y [row_above [expr { $column_top + $halo_dbu + $table_gap }]]
set table_top [expr { $table_y + $table_height }]
set notch_y [expr { [$core yMin] + int(floor(2.0 * [$core dy] / 3.0 / [[[lindex [$block getRows] 0] getSite] getHeight])) \
  * [[[lindex [$block getRows] 0] getSite] getHeight] }]
if { $table_top + $table_gap > $notch_y } {
  utl::error FLW 923 [format "the sigma table (top %.2f um) does not fit below the notch (%.2f um)" \
    [expr { $table_top / double($dbu) }] [expr { $notch_y / double($dbu) }]]
}
place_sram $table $table_x $table_y R270
keep_out [expr { $table_x - $halo_dbu }] $table_y $table_x $table_top
soft_keep_out [expr { $table_x - $halo_dbu }] [expr { $column_top + $halo_dbu }] [$core xMax] $table_y
soft_keep_out [expr { $table_x - $halo_dbu }] $table_top [$core xMax] $notch_y
soft_keep_out [expr { $table_x + $table_width }] $table_y [$core xMax] $table_top

# event FIFO, south end of the spine
# Where the spine is too narrow for it, the FIFO stands rotated with its pins
# to the west, toward the encoder and the event pads. Centred, it also leaves
# the mouths of both south pair channels open.
set spine_centre [expr { ($spine_x0 + $spine_x1) / 2 }]
set fifo [lindex $event_fifo 0]
set fifo_width [[$fifo getMaster] getWidth]
set fifo_height [[$fifo getMaster] getHeight]
set spine_width [expr { $spine_x1 - $spine_x0 }]
if { $spine_width >= $fifo_width + 2 * $halo_dbu } {
  set fifo_orient MX
  set fifo_x [site_below [expr { $spine_centre - $fifo_width / 2 }]]
  set fifo_box_width $fifo_width
  set fifo_box_height $fifo_height
} else {
  set fifo_orient R270
  set fifo_x [site_below [expr { $spine_centre - $fifo_height / 2 }]]
  set fifo_box_width $fifo_height
  set fifo_box_height $fifo_width
}
set fifo_y [$core yMin]
place_sram $fifo $fifo_x $fifo_y $fifo_orient
keep_out [expr { $fifo_x - $halo_dbu }] $fifo_y \
  [expr { $fifo_x + $fifo_box_width + $halo_dbu }] \
  [expr { $fifo_y + $fifo_box_height + $halo_dbu }]

foreach inst [concat [lmap entry $line_buffers { lindex $entry 1 }] $table $fifo] {
  set box [$inst getBBox]
  utl::info FLW 922 [format "%-40s %-4s (%.2f, %.2f) to (%.2f, %.2f)" \
    [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
