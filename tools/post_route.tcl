# Hold is repaired here once, on the extracted routes, and nowhere before:
# the earlier stages run with a negative HOLD_SLACK_MARGIN. Only the ends
# under ROUTED_HOLD_MARGIN get cells, and only up to it, since the repair
# would otherwise pad every end that meets hold narrowly.
set margin $::env(ROUTED_HOLD_MARGIN)
set extract [list -ext_model_file $::env(RCX_RULES)]

# One round of repair for each mode in ROUTED_MODES. Functional mode keeps
# ROUTED_FREE_PORTS free, as the stages before did, and shift frees the scan
# enable, so that the scan links and capture paths are timed at 5 ns.
set ::clock_tree_built 1
foreach mode $::env(ROUTED_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(CONSTRAINTS_SDC)
  if {$mode eq "func"} {
    foreach port $::env(ROUTED_FREE_PORTS) {
      unset_case_analysis [get_ports $port]
    }
  }
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_scan_en]
  }
  set_propagated_clock [all_clocks]
  puts "routed hold repair: mode $mode, margin $margin ps"
  repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} -extract_args $extract
}

# the functional constraints for the stages that follow
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CONSTRAINTS_SDC)
foreach port $::env(ROUTED_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
