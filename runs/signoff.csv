name,figure,value
asi_corr,bench_pass_cycles,2048
asi_corr,cell_area_um2,957838
asi_corr,core_area_um2,1.77926e+06
asi_corr,die_area_um2,1.79965e+06
asi_corr,excepted_endpoints,0
asi_corr,exceptions,4
asi_corr,hold_slack_ns,0.030107
asi_corr,period_ns,7.142
asi_corr,power_mw,48.39
asi_corr,setup_slack_ns,-0.029421
asi_corr,synth_cells,27975
asi_corr,timed_endpoints,36058
asi_corr,wire_length_um,2.97974e+06
