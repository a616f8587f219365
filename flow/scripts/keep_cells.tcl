# planned hold delays
# Every SRAM input has one sg13g2_dlygate4sd3_1 (u_cell of a hold_delay) in
# front of it, and remove_buffers in the floorplan stage would strip them as
# plain buffers. They are held with dont_touch until the end of the floorplan
# (floorplan.tcl). Later repairs cannot resize them, since no other cell has
# their footprint, and SKIP_BUFFER_REMOVAL keeps repair_timing from removing them.
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_dlygate4sd3_1"
       && [string match {*u_cell} [$inst getName]] } {
    $inst setDoNotTouch 1
    incr hold_cells
  }
}
if { $hold_cells == 0 } {
  utl::error FLW 901 "no hold_delay cells found in the netlist"
}
utl::info FLW 902 "$hold_cells hold_delay cells held with dont_touch"
