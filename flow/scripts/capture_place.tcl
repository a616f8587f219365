# capture registers at their pins
# Each capture register goes right beside its own A_DOUT pin, on the channel
# side of the macro, because the 6.6 ns read leaves no time for a wire across
# the channel. Global placement has spread the rest by then, and detailed
# placement legalizes these next to where they are put.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed 0

foreach inst [$block getInsts] {
  if { ![regexp {^u_core\.u_line_buffer_([0-7])\.captured_word\\?\[([0-9]+)\\?\]} [$inst getName] -> index bit] } {
    continue
  }
  set macro [$block findInst "u_core.u_line_buffer_${index}.u_sram.u_macro"]
  set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
  set macro_box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - $width / 2 }]

  # The end bits keep a cell's width from the macro's ends, so that
  # legalization cannot push them out of the channel.
  set x [expr { max($x, [$macro_box xMin] + $width) }]
  set x [expr { min($x, [$macro_box xMax] - 2 * $width) }]
  # The pins stand 11.2 um apart and a capture flop is 16.8 um wide, so even
  # and odd bits take alternate rows.
  set row [expr { 1 + $bit % 2 }]
  if { [$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax] } {
    set y [expr { [$macro_box yMin] - ($row + 1) * $row_height }]
  } else {
    set y [expr { [$macro_box yMax] + $row * $row_height }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}

if { $placed != 8 * 64 } {
  utl::error FLW 930 "placed $placed capture registers, expected 512"
}
utl::info FLW 931 "$placed capture registers placed at their A_DOUT pins"
