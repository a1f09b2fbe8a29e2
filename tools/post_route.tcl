# Hold is repaired here once, on the extracted routes, and nowhere before:
# the earlier stages run with a negative HOLD_SLACK_MARGIN. Only the ends
# under ROUTED_HOLD_MARGIN get cells, and only up to it, since the repair
# would otherwise pad every end that meets hold narrowly.
set_propagated_clock [all_clocks]
set margin $::env(ROUTED_HOLD_MARGIN)
set extract [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} -extract_args $extract

# Shift times the scan links with the scan enable free, at the 5 ns period;
# the functional constraints are read back for the stages that follow.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports test_scan_en]
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} -extract_args $extract
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CONSTRAINTS_SDC)
foreach port $::env(ROUTED_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
