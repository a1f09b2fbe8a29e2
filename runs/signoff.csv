name,figure,value
frc_bank,bench_bist_cycles,3603
frc_bank,bench_inserts_per_kcycle,251
frc_bank,bench_lookups_per_kcycle,1000
frc_bank,bench_misses_per_kcycle,246
frc_bank,bench_verdict_latency_cycles,11
frc_bank,cell_area_um2,4688.33
frc_bank,core_area_um2,22161.6
frc_bank,die_area_um2,22161.6
frc_bank,excepted_endpoints,0
frc_bank,exceptions,2
frc_bank,hold_slack_ns,0.012336
frc_bank,period_ns,0.943
frc_bank,power_mw,42.2008
frc_bank,setup_slack_ns,0.096153
frc_bank,synth_cells,23971
frc_bank,timed_endpoints,33959
frc_bank,wire_length_um,380629
