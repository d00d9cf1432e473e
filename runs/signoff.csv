name,figure,value
lovosice,bench_bin_interval_cycles,8
lovosice,bench_latency_cycles,29
lovosice,cell_area_um2,295970
lovosice,core_area_um2,6.62358e+06
lovosice,die_area_um2,6.8028e+06
lovosice,excepted_endpoints,1248
lovosice,exceptions,11
lovosice,hold_slack_ns,0.082047
lovosice,max_delays_ns,7.5
lovosice,period_ns,7.5
lovosice,power_mw,128.728
lovosice,setup_slack_ns,0.134434
lovosice,synth_cells,8110
lovosice,timed_endpoints,12871
lovosice,wire_length_um,1.15714e+06
rls_tracker,bench_bin_interval_cycles,8
rls_tracker,bench_latency_cycles,25
rls_tracker,cell_area_um2,667251
rls_tracker,core_area_um2,1.38693e+06
rls_tracker,die_area_um2,1.40707e+06
rls_tracker,excepted_endpoints,0
rls_tracker,exceptions,4
rls_tracker,hold_slack_ns,0.054397
rls_tracker,period_ns,7.5
rls_tracker,power_mw,29.0049
rls_tracker,setup_slack_ns,0.036285
rls_tracker,synth_cells,48420
rls_tracker,timed_endpoints,13744
rls_tracker,wire_length_um,2.31928e+06
