name,figure,value
yecla_lce,bench_cycles_per_block,227.36
yecla_lce,bench_lanes,7
yecla_lce,bench_turnaround_cycles,6
yecla_lce,cell_area_um2,11211.6
yecla_lce,core_area_um2,25039
yecla_lce,cycles_per_block_at_8_lanes,198.94
yecla_lce,die_area_um2,26430.5
yecla_lce,excepted_endpoints,2403
yecla_lce,exceptions,17
yecla_lce,hold_slack_ns,0.010486
yecla_lce,max_delays_ns,12.5251
yecla_lce,period_ns,0.8417
yecla_lce,power_mw,73.8528
yecla_lce,setup_slack_ns,0.034742
yecla_lce,synth_cells,58142
yecla_lce,timed_endpoints,55082
yecla_lce,wire_length_um,422070
yecla_lce_eco,bench_cycles_per_block,227.36
yecla_lce_eco,bench_lanes,7
yecla_lce_eco,bench_turnaround_cycles,6
yecla_lce_eco,cell_area_um2,11211.6
yecla_lce_eco,core_area_um2,25039
yecla_lce_eco,cycles_per_block_at_8_lanes,198.94
yecla_lce_eco,die_area_um2,26430.5
yecla_lce_eco,excepted_endpoints,2395
yecla_lce_eco,exceptions,17
yecla_lce_eco,hold_slack_ns,0.010486
yecla_lce_eco,max_delays_ns,12.5251
yecla_lce_eco,period_ns,0.8417
yecla_lce_eco,power_mw,73.8529
yecla_lce_eco,setup_slack_ns,0.034742
yecla_lce_eco,synth_cells,56791
yecla_lce_eco,timed_endpoints,55084
yecla_lce_eco,wire_length_um,422127
yecla_lce_fast,bench_cycles_per_block,227.36
yecla_lce_fast,bench_lanes,7
yecla_lce_fast,bench_turnaround_cycles,6
yecla_lce_fast,cell_area_um2,11000.7
yecla_lce_fast,cell_power_mw,36.9403
yecla_lce_fast,core_area_um2,25039
yecla_lce_fast,cycles_per_block_at_8_lanes,198.94
yecla_lce_fast,die_area_um2,26430.5
yecla_lce_fast,excepted_endpoints,2543
yecla_lce_fast,exceptions,17
yecla_lce_fast,hold_slack_ns,0.008624
yecla_lce_fast,max_delays_ns,12.2725
yecla_lce_fast,period_ns,0.7575
yecla_lce_fast,power_mw,79.1298
yecla_lce_fast,setup_slack_ns,0.014373
yecla_lce_fast,synth_cells,57266
yecla_lce_fast,timed_endpoints,55504
yecla_lce_fast,wire_length_um,395305
yecla_lce_lp,bench_cycles_per_block,227.36
yecla_lce_lp,bench_lanes,7
yecla_lce_lp,bench_turnaround_cycles,6
yecla_lce_lp,cell_area_um2,10935.4
yecla_lce_lp,cell_power_mw,31.9574
yecla_lce_lp,core_area_um2,25039
yecla_lce_lp,cycles_per_block_at_8_lanes,198.94
yecla_lce_lp,die_area_um2,26430.5
yecla_lce_lp,excepted_endpoints,2543
yecla_lce_lp,exceptions,17
yecla_lce_lp,hold_slack_ns,0.009143
yecla_lce_lp,max_delays_ns,12.5251
yecla_lce_lp,period_ns,0.8417
yecla_lce_lp,power_mw,69.9735
yecla_lce_lp,setup_slack_ns,0.016095
yecla_lce_lp,synth_cells,57266
yecla_lce_lp,timed_endpoints,55504
yecla_lce_lp,wire_length_um,399610
