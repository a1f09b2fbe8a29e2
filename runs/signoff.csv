name,figure,value
frc_bank,bench_bist_cycles,3603
frc_bank,bench_inserts_per_kcycle,251
frc_bank,bench_lookups_per_kcycle,1000
frc_bank,bench_misses_per_kcycle,246
frc_bank,bench_verdict_latency_cycles,11
frc_bank,cell_area_um2,4229.28
frc_bank,core_area_um2,22951
frc_bank,die_area_um2,22951
frc_bank,excepted_endpoints,0
frc_bank,exceptions,2
frc_bank,hold_slack_ns,0.00322
frc_bank,period_ns,0.943
frc_bank,power_mw,42.1744
frc_bank,setup_slack_ns,0.075819
frc_bank,synth_cells,23971
frc_bank,timed_endpoints,39346
frc_bank,wire_length_um,368988
frc_bank_1200,bench_bist_cycles,3603
frc_bank_1200,bench_inserts_per_kcycle,251
frc_bank_1200,bench_lookups_per_kcycle,1000
frc_bank_1200,bench_misses_per_kcycle,246
frc_bank_1200,bench_verdict_latency_cycles,11
frc_bank_1200,cell_area_um2,4288.65
frc_bank_1200,core_area_um2,22951
frc_bank_1200,die_area_um2,22951
frc_bank_1200,excepted_endpoints,0
frc_bank_1200,exceptions,2
frc_bank_1200,hold_slack_ns,0.001934
frc_bank_1200,period_ns,0.833
frc_bank_1200,power_mw,47.8849
frc_bank_1200,setup_slack_ns,0.05322
frc_bank_1200,synth_cells,24045
frc_bank_1200,timed_endpoints,39340
frc_bank_1200,wire_length_um,383078
frc_slice,bench_bist_cycles,3603
frc_slice,bench_inserts_per_kcycle,251
frc_slice,bench_lookups_per_kcycle,1000
frc_slice,bench_misses_per_kcycle,246
frc_slice,bench_verdict_latency_cycles,11
frc_slice,cell_area_um2,5511.24
frc_slice,core_area_um2,110102
frc_slice,die_area_um2,110102
frc_slice,excepted_endpoints,0
frc_slice,exceptions,3
frc_slice,hold_slack_ns,0.002897
frc_slice,period_ns,0.943
frc_slice,power_mw,205.686
frc_slice,setup_slack_ns,0.055082
frc_slice,synth_cells,24555
frc_slice,timed_endpoints,54474
frc_slice,wire_length_um,494421
frc_slice_1200,bench_bist_cycles,3603
frc_slice_1200,bench_inserts_per_kcycle,251
frc_slice_1200,bench_lookups_per_kcycle,1000
frc_slice_1200,bench_misses_per_kcycle,246
frc_slice_1200,bench_verdict_latency_cycles,11
frc_slice_1200,cell_area_um2,5543.08
frc_slice_1200,core_area_um2,110102
frc_slice_1200,die_area_um2,110102
frc_slice_1200,excepted_endpoints,0
frc_slice_1200,exceptions,3
frc_slice_1200,hold_slack_ns,0.00368
frc_slice_1200,period_ns,0.833
frc_slice_1200,power_mw,233.84
frc_slice_1200,setup_slack_ns,0.034482
frc_slice_1200,synth_cells,24293
frc_slice_1200,timed_endpoints,54476
frc_slice_1200,wire_length_um,500233
frc_slice_eco1,bench_bist_cycles,3603
frc_slice_eco1,bench_inserts_per_kcycle,251
frc_slice_eco1,bench_lookups_per_kcycle,1000
frc_slice_eco1,bench_misses_per_kcycle,246
frc_slice_eco1,bench_verdict_latency_cycles,11
frc_slice_eco1,cell_area_um2,5404.24
frc_slice_eco1,core_area_um2,110102
frc_slice_eco1,die_area_um2,110102
frc_slice_eco1,excepted_endpoints,0
frc_slice_eco1,exceptions,3
frc_slice_eco1,hold_slack_ns,0.003694
frc_slice_eco1,period_ns,0.943
frc_slice_eco1,power_mw,205.265
frc_slice_eco1,setup_slack_ns,0.021413
frc_slice_eco1,synth_cells,24614
frc_slice_eco1,timed_endpoints,54339
frc_slice_eco1,wire_length_um,493097
