# capture registers at their pins
# Each capture register goes right beside its own A_DOUT pin, on the channel
# side of the macro, because the 6.6 ns read leaves no time for a wire across
# the channel. Global placement has spread the rest by then, and detailed
# placement legalizes these next to where they are put.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set wanted [dict create]

foreach inst [$block getInsts] {
  if { ![regexp {^u_core\.u_line_buffer_([0-7])\.captured_word\\?\[([0-9]+)\\?\]} [$inst getName] -> index bit] } {
    continue
  }
  set macro [$block findInst "u_core.u_line_buffer_${index}.u_sram.u_macro"]
  set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - $width / 2 }]

  # The pins stand 11.2 um apart and a capture flop is 16.8 um wide, so even
  # and odd bits take alternate rows.
  dict lappend wanted [list $index [expr { $bit % 2 }]] [list $x $inst $pin $macro]
}

# Within a row the flops keep their pin order, a flop's width apart and at
# least two flops' widths inside the macro's ends. Legalization moved a flop
# put flush with the end 5.8 um past it (run 16, line buffer 7, bit 0), and
# one put a flop's width inside the end a further flop's width out, 0.8 um
# past it (trial 34t, line buffer 0, bit 63), out of the channel.
set placed 0
dict for {key flops} $wanted {
  lassign $key index parity
  set flops [lsort -real -index 0 $flops]
  set macro [lindex $flops 0 3]
  set macro_box [$macro getBBox]
  set width [[[lindex $flops 0 1] getMaster] getWidth]
  set step [expr { (($width + $site_width - 1) / $site_width) * $site_width }]
  set xs [lmap flop $flops { lindex $flop 0 }]

  set limit [expr { [$macro_box xMax] - 3 * $step }]
  for { set i [expr { [llength $xs] - 1 }] } { $i >= 0 } { incr i -1 } {
    set x [expr { min([lindex $xs $i], $limit) }]
    lset xs $i $x
    set limit [expr { $x - $step }]
  }
  set limit [expr { [$macro_box xMin] + 2 * $step }]
  for { set i 0 } { $i < [llength $xs] } { incr i } {
    set x [expr { max([lindex $xs $i], $limit) }]
    lset xs $i $x
    set limit [expr { $x + $step }]
  }

  set row [expr { 1 + $parity }]
  foreach flop $flops x $xs {
    lassign $flop - inst pin
    if { [$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax] } {
      set y [expr { [$macro_box yMin] - ($row + 1) * $row_height }]
    } else {
      set y [expr { [$macro_box yMax] + $row * $row_height }]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
}

if { $placed != 8 * 64 } {
  utl::error FLW 930 "placed $placed capture registers, expected 512"
}
utl::info FLW 931 "$placed capture registers placed at their A_DOUT pins"
