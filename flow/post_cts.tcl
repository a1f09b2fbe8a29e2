# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# From here on test_mode is left free, so that the collar observe flops are
# clocked. They are clocked only in test mode, and their links in the scan
# chains would otherwise get no hold repair.
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
repair_timing_helper

# The scan enable is held low in func, so its pins get hold repair only in
# shift, where it is free and the 5 ns period leaves setup room. The
# functional constraints are read back afterwards for the later stages.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports test_scan_en]
repair_timing_helper -hold
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports test_mode]

detailed_placement
