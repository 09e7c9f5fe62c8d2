name,figure,value,grade,release
howse_eq,bench_bin_interval_cycles,5,850 MHz,1.3
howse_eq,bench_bin_latency_cycles,22,850 MHz,1.3
howse_eq,cell_area_um2,2978.75,850 MHz,1.3
howse_eq,core_area_um2,269446,850 MHz,1.3
howse_eq,die_area_um2,269446,850 MHz,1.3
howse_eq,excepted_endpoints,1964,850 MHz,1.3
howse_eq,exceptions,14,850 MHz,1.3
howse_eq,hold_slack_ns,0.010981,850 MHz,1.3
howse_eq,max_delays_ns,11.176,850 MHz,1.3
howse_eq,period_ns,1.176,850 MHz,1.3
howse_eq,power_mw,165.507,850 MHz,1.3
howse_eq,setup_slack_ns,0.068743,850 MHz,1.3
howse_eq,synth_cells,11039,850 MHz,1.3
howse_eq,timed_endpoints,22854,850 MHz,1.3
howse_eq,wire_length_um,500766,850 MHz,1.3
howse_eq_1ghz,bench_bin_interval_cycles,5,1 GHz,1.7
howse_eq_1ghz,bench_bin_latency_cycles,22,1 GHz,1.7
howse_eq_1ghz,cell_area_um2,2956.74,1 GHz,1.7
howse_eq_1ghz,core_area_um2,271892,1 GHz,1.7
howse_eq_1ghz,die_area_um2,271892,1 GHz,1.7
howse_eq_1ghz,excepted_endpoints,1978,1 GHz,1.7
howse_eq_1ghz,exceptions,14,1 GHz,1.7
howse_eq_1ghz,hold_slack_ns,0.011995,1 GHz,1.7
howse_eq_1ghz,max_delays_ns,11,1 GHz,1.7
howse_eq_1ghz,period_ns,1,1 GHz,1.7
howse_eq_1ghz,power_mw,129.245,1 GHz,1.7
howse_eq_1ghz,setup_slack_ns,0.043548,1 GHz,1.7
howse_eq_1ghz,synth_cells,11249,1 GHz,1.7
howse_eq_1ghz,timed_endpoints,22882,1 GHz,1.7
howse_eq_1ghz,wire_length_um,514398,1 GHz,1.7
howse_eq_eco,bench_bin_interval_cycles,5,850 MHz,1.2
howse_eq_eco,bench_bin_latency_cycles,22,850 MHz,1.2
howse_eq_eco,cell_area_um2,3522.31,850 MHz,1.2
howse_eq_eco,core_area_um2,269446,850 MHz,1.2
howse_eq_eco,die_area_um2,269446,850 MHz,1.2
howse_eq_eco,excepted_endpoints,1964,850 MHz,1.2
howse_eq_eco,exceptions,14,850 MHz,1.2
howse_eq_eco,hold_slack_ns,0.010025,850 MHz,1.2
howse_eq_eco,max_delays_ns,11.176,850 MHz,1.2
howse_eq_eco,period_ns,1.176,850 MHz,1.2
howse_eq_eco,power_mw,193.254,850 MHz,1.2
howse_eq_eco,setup_slack_ns,0.041019,850 MHz,1.2
howse_eq_eco,synth_cells,13654,850 MHz,1.2
howse_eq_eco,timed_endpoints,22822,850 MHz,1.2
howse_eq_eco,wire_length_um,511693,850 MHz,1.2
rls_engine,bench_bin_interval_cycles,5,850 MHz,1.3
rls_engine,bench_bin_latency_cycles,22,850 MHz,1.3
rls_engine,cell_area_um2,5143.98,850 MHz,1.3
rls_engine,core_area_um2,17445.1,850 MHz,1.3
rls_engine,die_area_um2,18025.1,850 MHz,1.3
rls_engine,excepted_endpoints,4,850 MHz,1.3
rls_engine,exceptions,4,850 MHz,1.3
rls_engine,hold_slack_ns,0.010214,850 MHz,1.3
rls_engine,period_ns,1.176,850 MHz,1.3
rls_engine,power_mw,19.993,850 MHz,1.3
rls_engine,setup_slack_ns,0.05581,850 MHz,1.3
rls_engine,synth_cells,29964,850 MHz,1.3
rls_engine,timed_endpoints,19780,850 MHz,1.3
rls_engine,wire_length_um,377539,850 MHz,1.3
rls_engine_1ghz,bench_bin_interval_cycles,5,1 GHz,1.5
rls_engine_1ghz,bench_bin_latency_cycles,22,1 GHz,1.5
rls_engine_1ghz,cell_area_um2,5212.45,1 GHz,1.5
rls_engine_1ghz,core_area_um2,17445.1,1 GHz,1.5
rls_engine_1ghz,die_area_um2,18025.1,1 GHz,1.5
rls_engine_1ghz,excepted_endpoints,4,1 GHz,1.5
rls_engine_1ghz,exceptions,4,1 GHz,1.5
rls_engine_1ghz,hold_slack_ns,0.01059,1 GHz,1.5
rls_engine_1ghz,period_ns,1,1 GHz,1.5
rls_engine_1ghz,power_mw,15.2858,1 GHz,1.5
rls_engine_1ghz,setup_slack_ns,0.055851,1 GHz,1.5
rls_engine_1ghz,synth_cells,30711,1 GHz,1.5
rls_engine_1ghz,timed_endpoints,19786,1 GHz,1.5
rls_engine_1ghz,wire_length_um,378477,1 GHz,1.5
