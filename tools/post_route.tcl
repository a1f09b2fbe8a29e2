# hold, slew and setup on the extracted routes; each round is routed and
# extracted again, and a round that loses is undone
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]
