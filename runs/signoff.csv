name,figure,value
yecla_lce,bench_cycles_per_block,227.36
yecla_lce,bench_lanes,7
yecla_lce,bench_turnaround_cycles,6
yecla_lce,cell_area_um2,11274.6
yecla_lce,core_area_um2,25039
yecla_lce,cycles_per_block_at_8_lanes,198.94
yecla_lce,die_area_um2,26430.5
yecla_lce,excepted_endpoints,2391
yecla_lce,exceptions,17
yecla_lce,hold_slack_ns,0.011392
yecla_lce,max_delays_ns,12.5251
yecla_lce,period_ns,0.8417
yecla_lce,power_mw,77.2374
yecla_lce,setup_slack_ns,0.030444
yecla_lce,synth_cells,60823
yecla_lce,timed_endpoints,55206
yecla_lce,wire_length_um,418139
