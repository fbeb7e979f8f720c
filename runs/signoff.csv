name,figure,value
lunette_ll,bench_full_rx_flits_per_cycle,4
lunette_ll,bench_full_tx_flits_per_cycle,4
lunette_ll,bench_half_rx_flits_per_cycle,2
lunette_ll,bench_half_tx_flits_per_cycle,2
lunette_ll,bench_half_tx_latency_cycles,6
lunette_ll,bench_power_end_ns,1340
lunette_ll,bench_power_start_ns,963
lunette_ll,bench_quarter_rx_flits_per_cycle,1
lunette_ll,bench_quarter_tx_flits_per_cycle,1
lunette_ll,bench_quarter_tx_latency_cycles,6
lunette_ll,bench_rx_latency_cycles,6
lunette_ll,bench_tx_latency_cycles,6
lunette_ll,cell_area_um2,19068.7
lunette_ll,core_area_um2,40030.8
lunette_ll,die_area_um2,41887.8
lunette_ll,excepted_endpoints,5362
lunette_ll,exceptions,10
lunette_ll,hold_slack_ns,-0.003514
lunette_ll,max_delays_ns,12.941
lunette_ll,period_ns,0.941
lunette_ll,power_mw,146.199
lunette_ll,setup_slack_ns,-0.008206
lunette_ll,synth_cells,116379
lunette_ll,timed_endpoints,71136
lunette_ll,wire_length_um,1.35554e+06
