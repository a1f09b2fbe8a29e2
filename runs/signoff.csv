name,figure,value
frc_bank,bench_bist_cycles,3603
frc_bank,bench_inserts_per_kcycle,251
frc_bank,bench_lookups_per_kcycle,1000
frc_bank,bench_misses_per_kcycle,246
frc_bank,bench_verdict_latency_cycles,11
frc_bank,cell_area_um2,4646.95
frc_bank,core_area_um2,23392.4
frc_bank,die_area_um2,23392.4
frc_bank,excepted_endpoints,0
frc_bank,exceptions,2
frc_bank,hold_slack_ns,0.01203
frc_bank,period_ns,0.943
frc_bank,power_mw,42.5475
frc_bank,setup_slack_ns,0.098425
frc_bank,synth_cells,23971
frc_bank,timed_endpoints,33923
frc_bank,wire_length_um,367939
frc_slice,bench_bist_cycles,3603
frc_slice,bench_inserts_per_kcycle,251
frc_slice,bench_lookups_per_kcycle,1000
frc_slice,bench_misses_per_kcycle,246
frc_slice,bench_verdict_latency_cycles,11
frc_slice,cell_area_um2,5851.35
frc_slice,core_area_um2,114194
frc_slice,die_area_um2,114194
frc_slice,excepted_endpoints,0
frc_slice,exceptions,3
frc_slice,hold_slack_ns,0.011513
frc_slice,period_ns,0.943
frc_slice,power_mw,206.983
frc_slice,setup_slack_ns,0.028976
frc_slice,synth_cells,23944
frc_slice,timed_endpoints,46498
frc_slice,wire_length_um,509483
