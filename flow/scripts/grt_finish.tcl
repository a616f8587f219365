unset_path_exceptions -to [get_ports {evt_data[*] evt_valid}]

# antenna repair
# Diodes go in wherever a net comes within ANTENNA_RATIO_MARGIN percent of
# the kit's ratio, so that detailed routing, which moves wires, rarely has to
# add any.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 5
check_placement -verbose
check_antennas

# Slew, load and fanout once more, with the diodes on their nets. In run 17b
# up to 20 diodes hung on one reset or BIST control net behind a
# sg13g2_buf_2, and sign-off found their loads over the limits. The order is
# the ECO's: the incremental route starts first, so that it sees the nets
# that the repair makes (started after it, legalisation crashed in the
# router's callback), and the estimate from placement follows it (from global
# routing, the repair stopped with EST-0104 on the diodes' nets).
global_route -start_incremental
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

estimate_parasitics -global_routing
source $::env(MANDREL_SCRIPTS)/timing_summary.tcl
report_clock_slack grt
