name,figure,value
lovosice,bench_bin_interval_cycles,8
lovosice,bench_latency_cycles,29
lovosice,cell_area_um2,292485
lovosice,core_area_um2,6.53921e+06
lovosice,die_area_um2,6.7175e+06
lovosice,excepted_endpoints,1248
lovosice,exceptions,11
lovosice,hold_slack_ns,0.088763
lovosice,max_delays_ns,7.5
lovosice,period_ns,7.5
lovosice,power_mw,113.011
lovosice,setup_slack_ns,0.225483
lovosice,synth_cells,7553
lovosice,timed_endpoints,12875
lovosice,wire_length_um,1.20675e+06
rls_tracker,bench_bin_interval_cycles,8
rls_tracker,bench_latency_cycles,25
rls_tracker,cell_area_um2,709265
rls_tracker,core_area_um2,1.36711e+06
rls_tracker,die_area_um2,1.38711e+06
rls_tracker,excepted_endpoints,0
rls_tracker,exceptions,4
rls_tracker,hold_slack_ns,0.074512
rls_tracker,period_ns,7.5
rls_tracker,power_mw,25.0373
rls_tracker,setup_slack_ns,0.178527
rls_tracker,synth_cells,44532
rls_tracker,timed_endpoints,14254
rls_tracker,wire_length_um,2.65172e+06
