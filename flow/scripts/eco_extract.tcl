# parasitics of the routed database, for the ECO
# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own, and the ECO reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(ECO_IN).spef
