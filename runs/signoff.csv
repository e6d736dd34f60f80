name,figure,value
pimc,bench_antenna_msps,281.21
pimc,bench_cycles,6967
pimc,bench_latency_history_a0,13
pimc,bench_latency_history_a1,11
pimc,bench_latency_rx,2
pimc,bench_recursion_cycles,112
pimc,bench_sustain_start_ns,94.2
pimc,bench_sustain_stop_ns,6139.4
pimc,cell_area_um2,10630.4
pimc,core_area_um2,20527.8
pimc,die_area_um2,22237.8
pimc,excepted_endpoints,0
pimc,exceptions,2
pimc,hold_slack_ns,-0.006334
pimc,period_ns,0.889
pimc,power_mw,74.0399
pimc,setup_slack_ns,0.002155
pimc,synth_cells,64803
pimc,timed_endpoints,32318
pimc,wire_length_um,391430
