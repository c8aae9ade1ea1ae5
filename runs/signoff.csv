name,figure,value
vsu,bench_pair_rate_pct,96
vsu,cell_area_um2,14848.5
vsu,core_area_um2,36317
vsu,die_area_um2,37233.4
vsu,excepted_endpoints,1350
vsu,exceptions,20
vsu,hold_slack_ns,0.003373
vsu,max_delays_ns,15.952
vsu,period_ns,0.952
vsu,power_mw,112.991
vsu,setup_slack_ns,-0.01154
vsu,synth_cells,97107
vsu,timed_endpoints,55662
vsu,wire_length_um,568675
