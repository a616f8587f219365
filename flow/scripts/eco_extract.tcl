# parasitics of the routed database, for the ECO
# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own, and the ECO reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(MANDREL_SCRIPTS)/extract_corners.tcl
extract_corners $::env(RESULTS_DIR)/$::env(ECO_IN)
