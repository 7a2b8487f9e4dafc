name,figure,value
chador_dif,bench_agc_latency_cycles,6
chador_dif,bench_latency_spread_cycles,0
chador_dif,bench_products_per_sample,48
chador_dif,cell_area_um2,816796
chador_dif,core_area_um2,4.94538e+06
chador_dif,die_area_um2,5.04654e+06
chador_dif,die_aspect,2
chador_dif,excepted_endpoints,7242
chador_dif,exceptions,12
chador_dif,hold_slack_ns,0.050001
chador_dif,max_delays_ns,12.5
chador_dif,multicycles,3
chador_dif,period_ns,12.5
chador_dif,power_mw,112.293
chador_dif,setup_slack_ns,0.151365
chador_dif,synth_cells,92892
chador_dif,timed_endpoints,28207
chador_dif,wire_length_um,3.84343e+06
chador_dif_eco,bench_agc_latency_cycles,6
chador_dif_eco,bench_latency_spread_cycles,0
chador_dif_eco,bench_products_per_sample,48
chador_dif_eco,cell_area_um2,816951
chador_dif_eco,changed_cells_pct,0.0287938
chador_dif_eco,core_area_um2,4.94538e+06
chador_dif_eco,die_area_um2,5.04654e+06
chador_dif_eco,die_aspect,2
chador_dif_eco,excepted_endpoints,7242
chador_dif_eco,exceptions,12
chador_dif_eco,hold_slack_ns,0.055214
chador_dif_eco,max_delays_ns,12.5
chador_dif_eco,multicycles,3
chador_dif_eco,period_ns,12.5
chador_dif_eco,power_mw,114.162
chador_dif_eco,setup_slack_ns,0.056683
chador_dif_eco,synth_cells,92892
chador_dif_eco,timed_endpoints,28207
chador_dif_eco,wire_length_um,3.84359e+06
