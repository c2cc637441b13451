# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, which is only known once the tree
# stands, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(KKR_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
