# constraints after the tree
# SDC_FILE is unset in this stage, so the constraints come by their own name.
set ::clock_tree_built 1
read_sdc $::env(MANDREL_SDC)
source $::env(MANDREL_SCRIPTS)/timing_summary.tcl

source $::env(MANDREL_SCRIPTS)/clock_sides.tcl
source $::env(MANDREL_SCRIPTS)/clock_trunk.tcl
source $::env(MANDREL_SCRIPTS)/clock_fanout.tcl
source $::env(MANDREL_SCRIPTS)/clock_balance.tcl
read_sdc $::env(MANDREL_SDC)
source $::env(MANDREL_SCRIPTS)/event_drive.tcl

# timing repair
# With both corners in one session, evt_clk's latency at its port mixes them
# and the event outputs read slow data against a fast strobe. They are left
# out of the repair, and sign-off judges them one corner at a time.
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_false_path -to $event_outputs
report_clock_slack cts_before_repair

source $::env(MANDREL_SCRIPTS)/setup_repair.tcl
repair_setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
unset_path_exceptions -to $event_outputs

# hold in shift
# The tester's inputs, the reset synchronisers and the pixel and ring flops
# on core_clk are timed only under the shift constraints, so hold is
# repaired there as well, and setup in func checked again after it.
source $::env(MANDREL_SCRIPTS)/modes.tcl
constraints_shift
report_clock_slack cts_shift_before_repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
constraints_func
set_false_path -to $event_outputs
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
unset_path_exceptions -to $event_outputs

# Slew, load and fanout are repaired here on placement parasitics. Left to the
# global-route stage, each fix there waits for its own legalisation and
# reroute, which took 18 minutes for about 100 nets. The margins are those of
# ORFS's own repair_design (CAP_MARGIN, SLEW_MARGIN).
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_slack cts
