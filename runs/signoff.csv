name,figure,value
pimc,bench_antenna_msps,281.21
pimc,bench_cycles,6967
pimc,bench_latency_history_a0,13
pimc,bench_latency_history_a1,11
pimc,bench_latency_rx,2
pimc,bench_recursion_cycles,112
pimc,bench_sustain_start_ns,94.2
pimc,bench_sustain_stop_ns,6139.4
pimc,cell_area_um2,10738.1
pimc,core_area_um2,20875.4
pimc,die_area_um2,22599.4
pimc,excepted_endpoints,0
pimc,exceptions,2
pimc,hold_slack_ns,0.007849
pimc,period_ns,0.889
pimc,power_mw,75.0834
pimc,setup_slack_ns,0.003066
pimc,synth_cells,65331
pimc,timed_endpoints,33108
pimc,wire_length_um,384643
pimc_2,bench_antenna_msps,281.21
pimc_2,bench_cycles,6967
pimc_2,bench_latency_history_a0,13
pimc_2,bench_latency_history_a1,11
pimc_2,bench_latency_rx,2
pimc_2,bench_recursion_cycles,112
pimc_2,bench_sustain_start_ns,94.2
pimc_2,bench_sustain_stop_ns,6139.4
pimc_2,cell_area_um2,10687.8
pimc_2,core_area_um2,20875.4
pimc_2,die_area_um2,22599.4
pimc_2,excepted_endpoints,0
pimc_2,exceptions,2
pimc_2,hold_slack_ns,0.009165
pimc_2,period_ns,0.889
pimc_2,power_mw,75.2309
pimc_2,setup_slack_ns,0.003005
pimc_2,synth_cells,65202
pimc_2,timed_endpoints,33162
pimc_2,wire_length_um,384085
pimc_2_1,bench_antenna_msps,281.21
pimc_2_1,bench_cycles,6967
pimc_2_1,bench_latency_history_a0,13
pimc_2_1,bench_latency_history_a1,11
pimc_2_1,bench_latency_rx,2
pimc_2_1,bench_recursion_cycles,112
pimc_2_1,bench_sustain_start_ns,94.2
pimc_2_1,bench_sustain_stop_ns,6139.4
pimc_2_1,cell_area_um2,9951.7
pimc_2_1,core_area_um2,20875.4
pimc_2_1,die_area_um2,22599.4
pimc_2_1,excepted_endpoints,0
pimc_2_1,exceptions,2
pimc_2_1,hold_slack_ns,0.00169
pimc_2_1,period_ns,0.889
pimc_2_1,power_mw,63.5558
pimc_2_1,setup_slack_ns,0.003152
pimc_2_1,synth_cells,65202
pimc_2_1,timed_endpoints,33162
pimc_2_1,wire_length_um,377086
pimc_eco,bench_antenna_msps,281.21
pimc_eco,bench_cycles,6967
pimc_eco,bench_latency_history_a0,13
pimc_eco,bench_latency_history_a1,11
pimc_eco,bench_latency_rx,2
pimc_eco,bench_recursion_cycles,112
pimc_eco,bench_sustain_start_ns,94.2
pimc_eco,bench_sustain_stop_ns,6139.4
pimc_eco,cell_area_um2,10746.2
pimc_eco,core_area_um2,20875.4
pimc_eco,die_area_um2,22599.4
pimc_eco,excepted_endpoints,0
pimc_eco,exceptions,2
pimc_eco,hold_slack_ns,0.004591
pimc_eco,period_ns,0.889
pimc_eco,power_mw,75.156
pimc_eco,setup_slack_ns,0.003029
pimc_eco,synth_cells,65202
pimc_eco,timed_endpoints,33172
pimc_eco,wire_length_um,385425
