name,figure,value
admission_bank,bench_idle_end_ns,5077.4
admission_bank,bench_idle_start_ns,2137.4
admission_bank,bench_load_end_ns,3661.5
admission_bank,bench_load_start_ns,514.5
admission_bank,bench_migration_cycles,287
admission_bank,bench_sustained_events_per_cycle,2
admission_bank,bench_verdict_latency_cycles,5
admission_bank,cell_area_um2,8156.88
admission_bank,core_area_um2,19758.8
admission_bank,die_area_um2,21221.9
admission_bank,excepted_endpoints,344
admission_bank,exceptions,14
admission_bank,hold_slack_ns,0.010812
admission_bank,max_delays_ns,1.176
admission_bank,period_ns,1.176
admission_bank,power_mw,41.5185
admission_bank,setup_slack_ns,0.0427
admission_bank,synth_cells,64884
admission_bank,timed_endpoints,23150
admission_bank,wire_length_um,397051
admission_bank_eco,bench_idle_end_ns,5077.4
admission_bank_eco,bench_idle_start_ns,2137.4
admission_bank_eco,bench_load_end_ns,3661.5
admission_bank_eco,bench_load_start_ns,514.5
admission_bank_eco,bench_migration_cycles,287
admission_bank_eco,bench_sustained_events_per_cycle,2
admission_bank_eco,bench_verdict_latency_cycles,5
admission_bank_eco,cell_area_um2,8263.48
admission_bank_eco,core_area_um2,19758.8
admission_bank_eco,die_area_um2,21221.9
admission_bank_eco,excepted_endpoints,344
admission_bank_eco,exceptions,14
admission_bank_eco,hold_slack_ns,0.010704
admission_bank_eco,max_delays_ns,1.176
admission_bank_eco,period_ns,1.176
admission_bank_eco,power_mw,41.6186
admission_bank_eco,setup_slack_ns,0.019028
admission_bank_eco,synth_cells,64884
admission_bank_eco,timed_endpoints,23150
admission_bank_eco,wire_length_um,400196
