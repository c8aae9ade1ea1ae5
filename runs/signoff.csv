name,figure,value
vsu,bench_pair_rate_pct,96
vsu,cell_area_um2,14804.9
vsu,core_area_um2,36317
vsu,die_area_um2,37233.4
vsu,excepted_endpoints,1350
vsu,exceptions,20
vsu,hold_slack_ns,0.000955
vsu,max_delays_ns,15.952
vsu,period_ns,0.952
vsu,power_mw,113.032
vsu,setup_slack_ns,-0.023971
vsu,synth_cells,97107
vsu,timed_endpoints,55662
vsu,wire_length_um,565701
