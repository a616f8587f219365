# setup repair after placement
source $::env(MANDREL_SCRIPTS)/timing_summary.tcl
# ORFS's detailed placement sources the platform's wire figures over ours.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_clock_slack place_before_repair

# Hold waits for the propagated clocks after the tree. Buffer removal would
# take out the planned SRAM hold delays.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_slack place

# supplies of new cells
# ORFS connects supplies only in its final report, so repair buffers, lockup
# latches and tie cells added since the grid get theirs here.
global_connect
