unset_path_exceptions -to [get_ports {evt_data[*] evt_valid}]

# antenna repair
# Diodes go in wherever a net comes within ANTENNA_RATIO_MARGIN percent of
# the kit's ratio, so that detailed routing, which moves wires, rarely has to
# add any.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 5
check_placement -verbose
# A repair_design here, after the diodes, stopped the stage with GRT-0232
# (congestion) in the incremental route that followed it (a trial on run 18's
# tree),
# so the nets that the diodes load wait for the ECO's repair_design.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

estimate_parasitics -global_routing
source $::env(MANDREL_SCRIPTS)/timing_summary.tcl
report_clock_slack grt
