name,figure,value
nie,bench_tone_cycles,103.95
nie,cell_area_um2,8066.9
nie,core_area_um2,24340.1
nie,die_area_um2,24446.8
nie,excepted_endpoints,844
nie,exceptions,18
nie,hold_slack_ns,0.00483
nie,max_delays_ns,15.625
nie,period_ns,0.625
nie,power_mw,101.941
nie,setup_slack_ns,0.017763
nie,synth_cells,40695
nie,timed_endpoints,45184
nie,wire_length_um,436033
nie_compact,bench_tone_cycles,103.95
nie_compact,cell_area_um2,7989.81
nie_compact,core_area_um2,21667
nie_compact,die_area_um2,21767.8
nie_compact,excepted_endpoints,844
nie_compact,exceptions,18
nie_compact,hold_slack_ns,0.005964
nie_compact,max_delays_ns,15.625
nie_compact,period_ns,0.625
nie_compact,power_mw,101.313
nie_compact,setup_slack_ns,0.03595
nie_compact,synth_cells,40695
nie_compact,timed_endpoints,45176
nie_compact,wire_length_um,417193
nie_eco2,bench_tone_cycles,103.95
nie_eco2,cell_area_um2,8066.9
nie_eco2,core_area_um2,24340.1
nie_eco2,die_area_um2,24446.8
nie_eco2,excepted_endpoints,848
nie_eco2,exceptions,18
nie_eco2,hold_slack_ns,0.004826
nie_eco2,max_delays_ns,15.625
nie_eco2,period_ns,0.625
nie_eco2,power_mw,101.953
nie_eco2,setup_slack_ns,0.015776
nie_eco2,synth_cells,40892
nie_eco2,timed_endpoints,45192
nie_eco2,wire_length_um,436779
nie_w128,bench_tone_cycles,103.95
nie_w128,cell_area_um2,7990.12
nie_w128,core_area_um2,21868.6
nie_w128,die_area_um2,21969.8
nie_w128,excepted_endpoints,844
nie_w128,exceptions,18
nie_w128,hold_slack_ns,0.006622
nie_w128,max_delays_ns,15.625
nie_w128,period_ns,0.625
nie_w128,power_mw,107.186
nie_w128,setup_slack_ns,0.035682
nie_w128,synth_cells,40734
nie_w128,timed_endpoints,44728
nie_w128,wire_length_um,414249
