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
lunette_ll,cell_area_um2,19726.2
lunette_ll,core_area_um2,40030.8
lunette_ll,die_area_um2,41887.8
lunette_ll,excepted_endpoints,5784
lunette_ll,exceptions,10
lunette_ll,hold_slack_ns,-0.000984
lunette_ll,max_delays_ns,12.941
lunette_ll,period_ns,0.941
lunette_ll,power_mw,149.21
lunette_ll,setup_slack_ns,-0.018328
lunette_ll,synth_cells,118313
lunette_ll,timed_endpoints,72078
lunette_ll,wire_length_um,1.3847e+06
