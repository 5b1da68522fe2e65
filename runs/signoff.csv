name,figure,value
rtmr_lane,bench_words_per_ns,8
rtmr_lane,cell_area_um2,3737.98
rtmr_lane,core_area_um2,6748.21
rtmr_lane,die_area_um2,7164.61
rtmr_lane,excepted_endpoints,19761
rtmr_lane,exceptions,28
rtmr_lane,hold_slack_ns,0.006195
rtmr_lane,max_delays_ns,0.7
rtmr_lane,period_ns,0.941
rtmr_lane,power_mw,9.49285
rtmr_lane,setup_slack_ns,0.070329
rtmr_lane,synth_cells,20574
rtmr_lane,timed_endpoints,21896
rtmr_lane,wire_length_um,113153
