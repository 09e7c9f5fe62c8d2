name,figure,value
howse_eq,bench_bin_interval_cycles,5
howse_eq,bench_bin_latency_cycles,20
howse_eq,cell_area_um2,2925.49
howse_eq,core_area_um2,269446
howse_eq,die_area_um2,269446
howse_eq,excepted_endpoints,1850
howse_eq,exceptions,12
howse_eq,hold_slack_ns,0.009746
howse_eq,max_delays_ns,11.176
howse_eq,period_ns,1.176
howse_eq,power_mw,188.334
howse_eq,setup_slack_ns,0.039575
howse_eq,synth_cells,9516
howse_eq,timed_endpoints,15848
howse_eq,wire_length_um,598103
rls_engine,bench_bin_interval_cycles,5
rls_engine,bench_bin_latency_cycles,20
rls_engine,cell_area_um2,5111.02
rls_engine,core_area_um2,17445.1
rls_engine,die_area_um2,18025.1
rls_engine,excepted_endpoints,0
rls_engine,exceptions,2
rls_engine,hold_slack_ns,0.01091
rls_engine,period_ns,1.176
rls_engine,power_mw,22.6792
rls_engine,setup_slack_ns,0.04913
rls_engine,synth_cells,31114
rls_engine,timed_endpoints,19640
rls_engine,wire_length_um,339380
