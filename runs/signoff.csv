name,figure,value
vsu,bench_pair_rate_pct,97
vsu,cell_area_um2,12262.9
vsu,core_area_um2,32209.4
vsu,die_area_um2,33072.6
vsu,excepted_endpoints,1350
vsu,exceptions,20
vsu,hold_slack_ns,0.003588
vsu,max_delays_ns,15.952
vsu,period_ns,0.952
vsu,power_mw,104.938
vsu,setup_slack_ns,0.012844
vsu,synth_cells,80497
vsu,timed_endpoints,51340
vsu,wire_length_um,511175
