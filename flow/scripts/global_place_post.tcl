# after global placement
# remove_buffers as OpenROAD has it again (global_place_pre.tcl).
if { [llength [info commands ::mandrel_remove_buffers]] } {
  rename ::remove_buffers {}
  rename ::mandrel_remove_buffers ::remove_buffers
}
source $::env(MANDREL_SCRIPTS)/capture_place.tcl
source $::env(MANDREL_SCRIPTS)/scan_stitch.tcl
