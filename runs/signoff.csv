name,figure,value
howse_eq,bench_bin_interval_cycles,5
howse_eq,bench_bin_latency_cycles,22
howse_eq,cell_area_um2,2978.75
howse_eq,core_area_um2,269446
howse_eq,die_area_um2,269446
howse_eq,excepted_endpoints,1964
howse_eq,exceptions,14
howse_eq,hold_slack_ns,0.010981
howse_eq,max_delays_ns,11.176
howse_eq,period_ns,1.176
howse_eq,power_mw,165.507
howse_eq,setup_slack_ns,0.068743
howse_eq,synth_cells,11039
howse_eq,timed_endpoints,22854
howse_eq,wire_length_um,500766
howse_eq_1ghz,bench_bin_interval_cycles,5
howse_eq_1ghz,bench_bin_latency_cycles,22
howse_eq_1ghz,cell_area_um2,3056.22
howse_eq_1ghz,core_area_um2,269446
howse_eq_1ghz,die_area_um2,269446
howse_eq_1ghz,excepted_endpoints,1964
howse_eq_1ghz,exceptions,14
howse_eq_1ghz,hold_slack_ns,0.0086
howse_eq_1ghz,max_delays_ns,11
howse_eq_1ghz,period_ns,1
howse_eq_1ghz,power_mw,129.031
howse_eq_1ghz,setup_slack_ns,0.038057
howse_eq_1ghz,synth_cells,10877
howse_eq_1ghz,timed_endpoints,22854
howse_eq_1ghz,wire_length_um,507096
howse_eq_eco,bench_bin_interval_cycles,5
howse_eq_eco,bench_bin_latency_cycles,22
howse_eq_eco,cell_area_um2,3522.31
howse_eq_eco,core_area_um2,269446
howse_eq_eco,die_area_um2,269446
howse_eq_eco,excepted_endpoints,1964
howse_eq_eco,exceptions,14
howse_eq_eco,hold_slack_ns,0.010025
howse_eq_eco,max_delays_ns,11.176
howse_eq_eco,period_ns,1.176
howse_eq_eco,power_mw,193.254
howse_eq_eco,setup_slack_ns,0.041019
howse_eq_eco,synth_cells,13654
howse_eq_eco,timed_endpoints,22822
howse_eq_eco,wire_length_um,511693
rls_engine,bench_bin_interval_cycles,5
rls_engine,bench_bin_latency_cycles,22
rls_engine,cell_area_um2,5143.98
rls_engine,core_area_um2,17445.1
rls_engine,die_area_um2,18025.1
rls_engine,excepted_endpoints,4
rls_engine,exceptions,4
rls_engine,hold_slack_ns,0.010214
rls_engine,period_ns,1.176
rls_engine,power_mw,19.993
rls_engine,setup_slack_ns,0.05581
rls_engine,synth_cells,29964
rls_engine,timed_endpoints,19780
rls_engine,wire_length_um,377539
rls_engine_1ghz,bench_bin_interval_cycles,5
rls_engine_1ghz,bench_bin_latency_cycles,22
rls_engine_1ghz,cell_area_um2,5212.45
rls_engine_1ghz,core_area_um2,17445.1
rls_engine_1ghz,die_area_um2,18025.1
rls_engine_1ghz,excepted_endpoints,4
rls_engine_1ghz,exceptions,4
rls_engine_1ghz,hold_slack_ns,0.01059
rls_engine_1ghz,period_ns,1
rls_engine_1ghz,power_mw,15.2858
rls_engine_1ghz,setup_slack_ns,0.055851
rls_engine_1ghz,synth_cells,30711
rls_engine_1ghz,timed_endpoints,19786
rls_engine_1ghz,wire_length_um,378477
