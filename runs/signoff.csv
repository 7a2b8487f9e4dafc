name,figure,value
chador_dif,bench_agc_latency_cycles,6
chador_dif,bench_latency_spread_cycles,0
chador_dif,bench_products_per_sample,48
chador_dif,cell_area_um2,826764
chador_dif,core_area_um2,4.94538e+06
chador_dif,die_area_um2,5.04654e+06
chador_dif,die_aspect,2
chador_dif,excepted_endpoints,7193
chador_dif,exceptions,12
chador_dif,hold_slack_ns,0.034284
chador_dif,max_delays_ns,12.5
chador_dif,multicycles,3
chador_dif,period_ns,12.5
chador_dif,power_mw,119.55
chador_dif,setup_slack_ns,0.249905
chador_dif,synth_cells,94807
chador_dif,timed_endpoints,28100
chador_dif,wire_length_um,3.849e+06
