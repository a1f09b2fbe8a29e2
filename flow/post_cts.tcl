# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
