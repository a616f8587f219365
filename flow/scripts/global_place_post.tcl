# after global placement
source $::env(MANDREL_SCRIPTS)/capture_place.tcl
source $::env(MANDREL_SCRIPTS)/scan_stitch.tcl
