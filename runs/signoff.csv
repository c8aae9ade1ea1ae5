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
vsu_revb,bench_pair_rate_pct,97
vsu_revb,cell_area_um2,14185.6
vsu_revb,core_area_um2,34180.2
vsu_revb,die_area_um2,35073.2
vsu_revb,excepted_endpoints,40005
vsu_revb,exceptions,21
vsu_revb,hold_slack_ns,0.006291
vsu_revb,max_delays_ns,15.952
vsu_revb,period_ns,0.952
vsu_revb,power_mw,106.385
vsu_revb,setup_slack_ns,0.010452
vsu_revb,synth_cells,103531
vsu_revb,timed_endpoints,67101
vsu_revb,wire_length_um,592225
