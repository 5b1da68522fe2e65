name,figure,value
rtmr_lane,bench_words_per_ns,0.9997
rtmr_lane,cell_area_um2,3733.02
rtmr_lane,core_area_um2,6499.59
rtmr_lane,die_area_um2,6908.3
rtmr_lane,excepted_endpoints,25700
rtmr_lane,exceptions,29
rtmr_lane,hold_slack_ns,0.009979
rtmr_lane,max_delays_ns,0.7
rtmr_lane,period_ns,0.941
rtmr_lane,power_mw,12.5669
rtmr_lane,setup_slack_ns,0.073235
rtmr_lane,synth_cells,20780
rtmr_lane,timed_endpoints,17061
rtmr_lane,wire_length_um,110822
rtmr_top,bench_words_per_ns,8
rtmr_top,cell_area_um2,3352.19
rtmr_top,core_area_um2,70736.3
rtmr_top,die_area_um2,71670.6
rtmr_top,excepted_endpoints,12983
rtmr_top,exceptions,24
rtmr_top,hold_slack_ns,0.008449
rtmr_top,max_delays_ns,8.2
rtmr_top,period_ns,0.941
rtmr_top,power_mw,165.962
rtmr_top,setup_slack_ns,0.041658
rtmr_top,synth_cells,17346
rtmr_top,timed_endpoints,14659
rtmr_top,wire_length_um,320572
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
