name,figure,value
emsplit,bench_latency_cycles,2763
emsplit,cell_area_um2,5224.36
emsplit,core_area_um2,171188
emsplit,die_area_um2,173599
emsplit,excepted_endpoints,516
emsplit,exceptions,3
emsplit,hold_slack_ns,0.00605
emsplit,period_ns,1.04
emsplit,power_mw,146.384
emsplit,setup_slack_ns,0.058411
emsplit,synth_cells,22918
emsplit,timed_endpoints,37446
emsplit,wire_length_um,710023
emsplit16,bench_latency_cycles,2433
emsplit16,cell_area_um2,5360.92
emsplit16,core_area_um2,193834
emsplit16,die_area_um2,196398
emsplit16,excepted_endpoints,584
emsplit16,exceptions,3
emsplit16,hold_slack_ns,0.007876
emsplit16,period_ns,1.04
emsplit16,power_mw,159.448
emsplit16,setup_slack_ns,0.095573
emsplit16,synth_cells,22984
emsplit16,timed_endpoints,37902
emsplit16,wire_length_um,792065
emsplit_adjacent_split,bench_latency_cycles,2763
emsplit_adjacent_split,cell_area_um2,5224.36
emsplit_adjacent_split,core_area_um2,171188
emsplit_adjacent_split,die_area_um2,173599
emsplit_adjacent_split,excepted_endpoints,516
emsplit_adjacent_split,exceptions,3
emsplit_adjacent_split,hold_slack_ns,0.006107
emsplit_adjacent_split,period_ns,1.04
emsplit_adjacent_split,power_mw,146.384
emsplit_adjacent_split,setup_slack_ns,0.058411
emsplit_adjacent_split,synth_cells,22930
emsplit_adjacent_split,timed_endpoints,37451
emsplit_adjacent_split,wire_length_um,710332
emsplit_grade26,bench_latency_cycles,2745
emsplit_grade26,cell_area_um2,5324
emsplit_grade26,core_area_um2,173153
emsplit_grade26,die_area_um2,175577
emsplit_grade26,excepted_endpoints,516
emsplit_grade26,exceptions,3
emsplit_grade26,hold_slack_ns,0.003279
emsplit_grade26,period_ns,0.959
emsplit_grade26,power_mw,156.928
emsplit_grade26,setup_slack_ns,0.061226
emsplit_grade26,synth_cells,22895
emsplit_grade26,timed_endpoints,37451
emsplit_grade26,wire_length_um,719121
fit_tile,bench_fit_cycles,1448
fit_tile,cell_area_um2,5137.88
fit_tile,core_area_um2,8403.68
fit_tile,die_area_um2,8806.79
fit_tile,excepted_endpoints,0
fit_tile,exceptions,1
fit_tile,hold_slack_ns,0.009296
fit_tile,period_ns,1.04
fit_tile,power_mw,6.26317
fit_tile,setup_slack_ns,0.042569
fit_tile,synth_cells,29077
fit_tile,timed_endpoints,29276
fit_tile,wire_length_um,219514
fit_tile16,bench_fit_cycles,1448
fit_tile16,cell_area_um2,5139.03
fit_tile16,core_area_um2,8403.45
fit_tile16,die_area_um2,8804.45
fit_tile16,excepted_endpoints,0
fit_tile16,exceptions,1
fit_tile16,hold_slack_ns,0.011601
fit_tile16,period_ns,1.04
fit_tile16,power_mw,6.30019
fit_tile16,setup_slack_ns,0.042894
fit_tile16,synth_cells,29077
fit_tile16,timed_endpoints,29276
fit_tile16,wire_length_um,228197
fit_tile_grade26,bench_fit_cycles,1448
fit_tile_grade26,cell_area_um2,5294.96
fit_tile_grade26,core_area_um2,8508.04
fit_tile_grade26,die_area_um2,8913.6
fit_tile_grade26,excepted_endpoints,0
fit_tile_grade26,exceptions,1
fit_tile_grade26,hold_slack_ns,0.010085
fit_tile_grade26,period_ns,0.959
fit_tile_grade26,power_mw,6.86073
fit_tile_grade26,setup_slack_ns,0.040425
fit_tile_grade26,synth_cells,29740
fit_tile_grade26,timed_endpoints,29276
fit_tile_grade26,wire_length_um,223254
