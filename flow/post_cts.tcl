# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# From here on test_mode is left free, so that the collar observe flops are
# clocked. They are clocked only in test mode, and their links in the scan
# chains would otherwise get no hold repair.
unset_case_analysis [get_ports test_mode]

source [file join [file dirname [info script]] scan_order.tcl]

# setup only: hold is repaired once, on the extracted routes
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
