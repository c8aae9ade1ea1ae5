name,figure,value
vsu,bench_pair_rate_pct,97
vsu,cell_area_um2,14357.6
vsu,core_area_um2,36251.7
vsu,die_area_um2,37167.1
vsu,excepted_endpoints,40005
vsu,exceptions,21
vsu,hold_slack_ns,0.001832
vsu,max_delays_ns,15.952
vsu,period_ns,0.952
vsu,power_mw,106.638
vsu,setup_slack_ns,0.011947
vsu,synth_cells,97168
vsu,timed_endpoints,67101
vsu,wire_length_um,586864
