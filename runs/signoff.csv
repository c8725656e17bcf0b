name,figure,value
asi_corr,bench_pass_cycles,2048
asi_corr,cell_area_um2,988576
asi_corr,core_area_um2,1.77926e+06
asi_corr,die_area_um2,1.79965e+06
asi_corr,excepted_endpoints,0
asi_corr,exceptions,4
asi_corr,hold_slack_ns,0.053611
asi_corr,period_ns,7.142
asi_corr,power_mw,49.2115
asi_corr,setup_slack_ns,0.257053
asi_corr,synth_cells,27962
asi_corr,timed_endpoints,36066
asi_corr,wire_length_um,2.82169e+06
asi_top,bench_pass_cycles,2048
asi_top,cell_area_um2,426487
asi_top,core_area_um2,9.35312e+06
asi_top,die_area_um2,9.40015e+06
asi_top,excepted_endpoints,1898
asi_top,exceptions,24
asi_top,hold_slack_ns,0.052267
asi_top,max_delays_ns,47.142
asi_top,period_ns,7.142
asi_top,power_mw,224.197
asi_top,setup_slack_ns,0.091139
asi_top,synth_cells,16006
asi_top,timed_endpoints,17198
asi_top,wire_length_um,1.97772e+06
