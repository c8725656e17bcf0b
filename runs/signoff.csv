name,figure,value
asi_corr,bench_pass_cycles,2048
asi_corr,cell_area_um2,968942
asi_corr,core_area_um2,1.77862e+06
asi_corr,die_area_um2,1.799e+06
asi_corr,excepted_endpoints,0
asi_corr,exceptions,4
asi_corr,hold_slack_ns,0.035014
asi_corr,period_ns,7.142
asi_corr,power_mw,48.5018
asi_corr,setup_slack_ns,0.160198
asi_corr,synth_cells,27761
asi_corr,timed_endpoints,36066
asi_corr,wire_length_um,2.79502e+06
asi_top,bench_pass_cycles,2048
asi_top,cell_area_um2,420233
asi_top,core_area_um2,9.35147e+06
asi_top,die_area_um2,9.39849e+06
asi_top,excepted_endpoints,1894
asi_top,exceptions,24
asi_top,hold_slack_ns,0.060279
asi_top,max_delays_ns,47.142
asi_top,period_ns,7.142
asi_top,power_mw,221.717
asi_top,setup_slack_ns,0.105814
asi_top,synth_cells,16103
asi_top,timed_endpoints,17197
asi_top,wire_length_um,2.01373e+06
