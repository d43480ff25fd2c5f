name,figure,value
admission_bank,bench_idle_end_ns,5077.4
admission_bank,bench_idle_start_ns,2137.4
admission_bank,bench_load_end_ns,4471.7
admission_bank,bench_load_start_ns,1215.4
admission_bank,bench_migration_cycles,385
admission_bank,bench_steady_rotation_phase0_cycles,435
admission_bank,bench_steady_rotation_phase1_cycles,433
admission_bank,bench_steady_rotation_phase2_cycles,424
admission_bank,bench_steady_rotation_phase3_cycles,437
admission_bank,bench_steady_rotation_phase4_cycles,436
admission_bank,bench_steady_seven_phase0_cycles,267
admission_bank,bench_steady_seven_phase1_cycles,266
admission_bank,bench_steady_seven_phase2_cycles,266
admission_bank,bench_steady_seven_phase3_cycles,270
admission_bank,bench_steady_seven_phase4_cycles,270
admission_bank,bench_steady_seven_phase5_cycles,269
admission_bank,bench_steady_seven_phase6_cycles,268
admission_bank,bench_steady_six_phase0_cycles,271
admission_bank,bench_steady_six_phase1_cycles,270
admission_bank,bench_steady_six_phase2_cycles,269
admission_bank,bench_steady_six_phase3_cycles,269
admission_bank,bench_steady_six_phase4_cycles,268
admission_bank,bench_steady_six_phase5_cycles,267
admission_bank,bench_sustained_events_per_cycle,2
admission_bank,bench_verdict_latency_cycles,5
admission_bank,cell_area_um2,8031.39
admission_bank,core_area_um2,19758.8
admission_bank,die_area_um2,21221.9
admission_bank,excepted_endpoints,344
admission_bank,exceptions,14
admission_bank,hold_slack_ns,0.008814
admission_bank,max_delays_ns,1.176
admission_bank,period_ns,1.176
admission_bank,power_mw,40.9766
admission_bank,setup_slack_ns,0.007071
admission_bank,synth_cells,63780
admission_bank,timed_endpoints,23142
admission_bank,wire_length_um,429910
admission_bank_eco,bench_idle_end_ns,5077.4
admission_bank_eco,bench_idle_start_ns,2137.4
admission_bank_eco,bench_load_end_ns,4471.7
admission_bank_eco,bench_load_start_ns,1215.4
admission_bank_eco,bench_migration_cycles,385
admission_bank_eco,bench_steady_rotation_phase0_cycles,435
admission_bank_eco,bench_steady_rotation_phase1_cycles,433
admission_bank_eco,bench_steady_rotation_phase2_cycles,424
admission_bank_eco,bench_steady_rotation_phase3_cycles,437
admission_bank_eco,bench_steady_rotation_phase4_cycles,436
admission_bank_eco,bench_steady_seven_phase0_cycles,267
admission_bank_eco,bench_steady_seven_phase1_cycles,266
admission_bank_eco,bench_steady_seven_phase2_cycles,266
admission_bank_eco,bench_steady_seven_phase3_cycles,270
admission_bank_eco,bench_steady_seven_phase4_cycles,270
admission_bank_eco,bench_steady_seven_phase5_cycles,269
admission_bank_eco,bench_steady_seven_phase6_cycles,268
admission_bank_eco,bench_steady_six_phase0_cycles,271
admission_bank_eco,bench_steady_six_phase1_cycles,270
admission_bank_eco,bench_steady_six_phase2_cycles,269
admission_bank_eco,bench_steady_six_phase3_cycles,269
admission_bank_eco,bench_steady_six_phase4_cycles,268
admission_bank_eco,bench_steady_six_phase5_cycles,267
admission_bank_eco,bench_sustained_events_per_cycle,2
admission_bank_eco,bench_verdict_latency_cycles,5
admission_bank_eco,cell_area_um2,8146.52
admission_bank_eco,core_area_um2,19758.8
admission_bank_eco,die_area_um2,21221.9
admission_bank_eco,excepted_endpoints,344
admission_bank_eco,exceptions,14
admission_bank_eco,hold_slack_ns,0.009925
admission_bank_eco,max_delays_ns,1.176
admission_bank_eco,period_ns,1.176
admission_bank_eco,power_mw,40.6228
admission_bank_eco,setup_slack_ns,0.005045
admission_bank_eco,synth_cells,63780
admission_bank_eco,timed_endpoints,23142
admission_bank_eco,wire_length_um,432560
