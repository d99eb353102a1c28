name,figure,value
nie,bench_tone_cycles,103.94
nie,cell_area_um2,7926.24
nie,core_area_um2,24340.1
nie,die_area_um2,24446.8
nie,excepted_endpoints,332
nie,exceptions,18
nie,hold_slack_ns,0.006806
nie,max_delays_ns,15.678
nie,period_ns,0.678
nie,power_mw,97.2638
nie,setup_slack_ns,0.048951
nie,synth_cells,40455
nie,timed_endpoints,45112
nie,wire_length_um,432223
nie_eco1,bench_tone_cycles,103.94
nie_eco1,cell_area_um2,7938.91
nie_eco1,core_area_um2,24340.1
nie_eco1,die_area_um2,24446.8
nie_eco1,excepted_endpoints,844
nie_eco1,exceptions,18
nie_eco1,hold_slack_ns,0.006806
nie_eco1,max_delays_ns,15.678
nie_eco1,period_ns,0.678
nie_eco1,power_mw,97.2701
nie_eco1,setup_slack_ns,0.048858
nie_eco1,synth_cells,40202
nie_eco1,timed_endpoints,45112
nie_eco1,wire_length_um,433199
