name,figure,value
vsu,bench_pair_rate_pct,97
vsu,cell_area_um2,14369.2
vsu,core_area_um2,36251.7
vsu,die_area_um2,37167.1
vsu,excepted_endpoints,39975
vsu,exceptions,21
vsu,hold_slack_ns,0.005136
vsu,max_delays_ns,15.952
vsu,period_ns,0.952
vsu,power_mw,107.035
vsu,setup_slack_ns,0.010154
vsu,synth_cells,97025
vsu,timed_endpoints,67051
vsu,wire_length_um,584056
vsu_revb,bench_pair_rate_pct,97
vsu_revb,cell_area_um2,12159.4
vsu_revb,core_area_um2,30257.3
vsu_revb,die_area_um2,31098.1
vsu_revb,excepted_endpoints,1350
vsu_revb,exceptions,20
vsu_revb,hold_slack_ns,0.000908
vsu_revb,max_delays_ns,15.952
vsu_revb,period_ns,0.952
vsu_revb,power_mw,104.531
vsu_revb,setup_slack_ns,0.012839
vsu_revb,synth_cells,87298
vsu_revb,timed_endpoints,51340
vsu_revb,wire_length_um,544267
