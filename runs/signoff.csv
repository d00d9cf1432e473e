name,figure,value
lovosice,bench_bin_interval_cycles,8
lovosice,bench_latency_cycles,29
lovosice,cell_area_um2,293004
lovosice,core_area_um2,6.53921e+06
lovosice,die_area_um2,6.7175e+06
lovosice,excepted_endpoints,1248
lovosice,exceptions,11
lovosice,hold_slack_ns,0.088773
lovosice,max_delays_ns,7.5
lovosice,period_ns,7.5
lovosice,power_mw,115.376
lovosice,setup_slack_ns,0.185929
lovosice,synth_cells,7643
lovosice,timed_endpoints,12871
lovosice,wire_length_um,1.1861e+06
lovosice_eco,bench_bin_interval_cycles,8
lovosice_eco,bench_latency_cycles,29
lovosice_eco,cell_area_um2,293004
lovosice_eco,core_area_um2,6.53921e+06
lovosice_eco,die_area_um2,6.7175e+06
lovosice_eco,excepted_endpoints,1248
lovosice_eco,exceptions,11
lovosice_eco,hold_slack_ns,0.088748
lovosice_eco,max_delays_ns,7.5
lovosice_eco,period_ns,7.5
lovosice_eco,power_mw,115.379
lovosice_eco,setup_slack_ns,0.185929
lovosice_eco,synth_cells,7594
lovosice_eco,timed_endpoints,12871
lovosice_eco,wire_length_um,1.1875e+06
rls_tracker,bench_bin_interval_cycles,8
rls_tracker,bench_latency_cycles,25
rls_tracker,cell_area_um2,642980
rls_tracker,core_area_um2,1.36711e+06
rls_tracker,die_area_um2,1.38711e+06
rls_tracker,excepted_endpoints,0
rls_tracker,exceptions,4
rls_tracker,hold_slack_ns,0.070501
rls_tracker,period_ns,7.5
rls_tracker,power_mw,25.6652
rls_tracker,setup_slack_ns,0.173051
rls_tracker,synth_cells,38638
rls_tracker,timed_endpoints,13744
rls_tracker,wire_length_um,2.46647e+06
