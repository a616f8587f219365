# scan flop swap
# scan_replace crashes on IHP once the power grid exists, so the flops are
# swapped here, right after the floorplan. The chains are stitched by location
# after global placement (scan_stitch.tcl).
scan_replace

set scan_flops 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  } elseif { [string match sg13g2_df* $master] } {
    lappend plain_flops [$inst getName]
  }
}
if { [llength $plain_flops] > 0 } {
  utl::error FLW 911 "[llength $plain_flops] flops without a scan twin: [lrange $plain_flops 0 9]"
}
utl::info FLW 912 "$scan_flops scan flops"
