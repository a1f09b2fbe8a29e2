# The bank's constraints read as if before the clock tree, so the port budgets count from the ideal clock edge and carry no
# reference pin, which the hand-off writer must refuse. The clock is then propagated, so that only the budgets are wrong.
set ::clock_tree_built 0
source constraints/frc_bank.sdc
set_propagated_clock [all_clocks]
