# timing repair on the built tree
# the port budgets refer to the registers' clock arrival, so the constraints are read again now
set ::clock_tree_built 1
source $::env(L2_FLOW_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
