# antenna repair after global routing, in a session of its own
# In the global-route stage's own session, the incremental route that
# follows the diodes' legalization was still maze routing after 15 to 30
# minutes wherever the stage had left overflow (trials 21c, 21d and 21e,
# run 22). On trial 21e's database, saved just before that repair, the same
# repair in a new session placed the same 218 diodes and ended without a
# violation after 45 s. Why the stage's session is so much slower has not
# been found; the diodes go in here, where the router is set up again from
# the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(MANDREL_SDC)
source $::env(MANDREL_SCRIPTS)/fastroute.tcl

# As in the stage (grt_prepare.tcl), the incremental routes inside the
# repair allow congestion; overflow left by the diodes' legalization goes
# to the detailed router.
grt::set_allow_congestion 1

# Diodes go in wherever a net comes within ANTENNA_RATIO_MARGIN percent of
# the kit's ratio, so that detailed routing, which moves wires, rarely has to
# add any. The repair changes layers first (jumpers) and adds diodes where
# that is not enough.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 5
check_placement -verbose
# A repair_design here, after the diodes, stopped the stage with GRT-0232
# (congestion) in the incremental route that followed it (a trial on run 18's
# tree), so the nets that the diodes load wait for the ECO's repair_design.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

estimate_parasitics -global_routing
source $::env(MANDREL_SCRIPTS)/timing_summary.tcl
report_clock_slack grt

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
