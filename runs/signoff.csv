name,figure,value
rtmr_lane,bench_words_per_ns,0.9997
rtmr_lane,cell_area_um2,3718.92
rtmr_lane,core_area_um2,6479.54
rtmr_lane,die_area_um2,6887.55
rtmr_lane,excepted_endpoints,25684
rtmr_lane,exceptions,27
rtmr_lane,hold_slack_ns,0.0099
rtmr_lane,max_delays_ns,0.7
rtmr_lane,period_ns,0.941
rtmr_lane,power_mw,12.5272
rtmr_lane,setup_slack_ns,0.054626
rtmr_lane,synth_cells,20748
rtmr_lane,timed_endpoints,17068
rtmr_lane,wire_length_um,111215
rtmr_top,bench_words_per_ns,8
rtmr_top,cell_area_um2,3624.81
rtmr_top,core_area_um2,70477.7
rtmr_top,die_area_um2,71410.3
rtmr_top,excepted_endpoints,13935
rtmr_top,exceptions,24
rtmr_top,hold_slack_ns,0.007294
rtmr_top,max_delays_ns,8.2
rtmr_top,period_ns,0.941
rtmr_top,power_mw,167.208
rtmr_top,setup_slack_ns,0.032495
rtmr_top,synth_cells,19217
rtmr_top,timed_endpoints,15603
rtmr_top,wire_length_um,348586
rtmr_top_eco1,bench_words_per_ns,8
rtmr_top_eco1,cell_area_um2,3706.66
rtmr_top_eco1,core_area_um2,70736.3
rtmr_top_eco1,die_area_um2,71670.6
rtmr_top_eco1,excepted_endpoints,13847
rtmr_top_eco1,exceptions,24
rtmr_top_eco1,hold_slack_ns,0.003274
rtmr_top_eco1,max_delays_ns,8.2
rtmr_top_eco1,period_ns,0.941
rtmr_top_eco1,power_mw,166.81
rtmr_top_eco1,setup_slack_ns,-0.130979
rtmr_top_eco1,synth_cells,19182
rtmr_top_eco1,timed_endpoints,15523
rtmr_top_eco1,wire_length_um,402952
