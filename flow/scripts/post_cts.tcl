# constraints after the tree
# Port budgets count from the mean clock arrival, which the constraints can
# give only once the tree exists, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(MANDREL_SDC)
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
