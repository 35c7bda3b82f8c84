name,figure,value
vix_tile,bench_cycles,2259
vix_tile,bench_first_ready_lane7_cycles,48
vix_tile,bench_load_toggle_bits_per_beat,56
vix_tile,bench_match_latency_cycles,3
vix_tile,bench_merge_width,8
vix_tile,bench_positions_per_cycle,64
vix_tile,bench_sustained_end_ns,2636.88
vix_tile,bench_sustained_start_ns,1356.88
vix_tile,bench_virus_end_ns,2633.12
vix_tile,bench_virus_load_busy_percent,100
vix_tile,bench_virus_pattern,2
vix_tile,bench_virus_start_ns,1038.12
vix_tile,bench_virus_store_busy_percent,100
vix_tile,bench_virus_window_cycles,1276
vix_tile,cell_area_um2,2092.32
vix_tile,core_area_um2,3401.22
vix_tile,die_area_um2,3668.33
vix_tile,excepted_endpoints,486
vix_tile,exceptions,7
vix_tile,hold_slack_ns,0.008128
vix_tile,max_delays_ns,1.25
vix_tile,period_ns,1.25
vix_tile,power_mw,3.71794
vix_tile,setup_slack_ns,0.038159
vix_tile,synth_cells,11443
vix_tile,timed_endpoints,9893
vix_tile,wire_length_um,76202.6
vix_tile_1000,bench_cycles,2425
vix_tile_1000,bench_first_ready_lane7_cycles,48
vix_tile_1000,bench_job_cycles,2298
vix_tile_1000,bench_job_positions_per_cycle,42.78
vix_tile_1000,bench_load_toggle_bits_per_beat,56
vix_tile_1000,bench_match_latency_cycles,3
vix_tile_1000,bench_merge_width,8
vix_tile_1000,bench_positions_per_cycle,64
vix_tile_1000,bench_sustained_end_ns,2223.5
vix_tile_1000,bench_sustained_start_ns,1199.5
vix_tile_1000,bench_virus_end_ns,2219.5
vix_tile_1000,bench_virus_load_busy_percent,100
vix_tile_1000,bench_virus_pattern,2
vix_tile_1000,bench_virus_start_ns,943.5
vix_tile_1000,bench_virus_store_busy_percent,100
vix_tile_1000,bench_virus_window_cycles,1276
vix_tile_1000,cell_area_um2,2118.12
vix_tile_1000,core_area_um2,3401.22
vix_tile_1000,die_area_um2,3668.33
vix_tile_1000,excepted_endpoints,486
vix_tile_1000,exceptions,7
vix_tile_1000,hold_slack_ns,0.005324
vix_tile_1000,max_delays_ns,10.2
vix_tile_1000,period_ns,1
vix_tile_1000,power_mw,4.69978
vix_tile_1000,setup_slack_ns,0.039621
vix_tile_1000,synth_cells,11283
vix_tile_1000,timed_endpoints,9927
vix_tile_1000,wire_length_um,77091.7
vix_tile_900,bench_cycles,2334
vix_tile_900,bench_first_ready_lane7_cycles,48
vix_tile_900,bench_job_cycles,2249
vix_tile_900,bench_job_positions_per_cycle,43.71
vix_tile_900,bench_load_toggle_bits_per_beat,56
vix_tile_900,bench_match_latency_cycles,3
vix_tile_900,bench_merge_width,8
vix_tile_900,bench_positions_per_cycle,64
vix_tile_900,bench_sustained_end_ns,2410.32
vix_tile_900,bench_sustained_start_ns,1272.65
vix_tile_900,bench_virus_end_ns,2391.43
vix_tile_900,bench_virus_load_busy_percent,100
vix_tile_900,bench_virus_pattern,2
vix_tile_900,bench_virus_start_ns,973.792
vix_tile_900,bench_virus_store_busy_percent,100
vix_tile_900,bench_virus_window_cycles,1276
vix_tile_900,cell_area_um2,2101.02
vix_tile_900,core_area_um2,3401.22
vix_tile_900,die_area_um2,3668.33
vix_tile_900,excepted_endpoints,486
vix_tile_900,exceptions,7
vix_tile_900,hold_slack_ns,0.007378
vix_tile_900,max_delays_ns,10.31
vix_tile_900,period_ns,1.111
vix_tile_900,power_mw,4.15012
vix_tile_900,setup_slack_ns,0.048113
vix_tile_900,synth_cells,11377
vix_tile_900,timed_endpoints,9927
vix_tile_900,wire_length_um,77158.8
vix_tile_narrow_1000,bench_cycles,2425
vix_tile_narrow_1000,bench_first_ready_lane7_cycles,48
vix_tile_narrow_1000,bench_job_cycles,2298
vix_tile_narrow_1000,bench_job_positions_per_cycle,42.78
vix_tile_narrow_1000,bench_load_toggle_bits_per_beat,56
vix_tile_narrow_1000,bench_match_latency_cycles,3
vix_tile_narrow_1000,bench_merge_width,8
vix_tile_narrow_1000,bench_positions_per_cycle,64
vix_tile_narrow_1000,bench_sustained_end_ns,2223.5
vix_tile_narrow_1000,bench_sustained_start_ns,1199.5
vix_tile_narrow_1000,bench_virus_end_ns,2219.5
vix_tile_narrow_1000,bench_virus_load_busy_percent,100
vix_tile_narrow_1000,bench_virus_pattern,2
vix_tile_narrow_1000,bench_virus_start_ns,943.5
vix_tile_narrow_1000,bench_virus_store_busy_percent,100
vix_tile_narrow_1000,bench_virus_window_cycles,1276
vix_tile_narrow_1000,cell_area_um2,2133.99
vix_tile_narrow_1000,core_area_um2,3426.88
vix_tile_narrow_1000,die_area_um2,3684.66
vix_tile_narrow_1000,excepted_endpoints,486
vix_tile_narrow_1000,exceptions,7
vix_tile_narrow_1000,hold_slack_ns,0.005251
vix_tile_narrow_1000,max_delays_ns,9.97
vix_tile_narrow_1000,period_ns,1
vix_tile_narrow_1000,power_mw,4.72676
vix_tile_narrow_1000,setup_slack_ns,0.043669
vix_tile_narrow_1000,synth_cells,11304
vix_tile_narrow_1000,timed_endpoints,9927
vix_tile_narrow_1000,wire_length_um,77038.2
vix_unit,bench_cycles,2259
vix_unit,bench_first_ready_lane7_cycles,48
vix_unit,bench_load_toggle_bits_per_beat,56
vix_unit,bench_match_latency_cycles,3
vix_unit,bench_merge_width,8
vix_unit,bench_positions_per_cycle,64
vix_unit,bench_sustained_end_ns,2636.88
vix_unit,bench_sustained_start_ns,1356.88
vix_unit,bench_virus_end_ns,2633.12
vix_unit,bench_virus_load_busy_percent,100
vix_unit,bench_virus_pattern,2
vix_unit,bench_virus_start_ns,1038.12
vix_unit,bench_virus_store_busy_percent,100
vix_unit,bench_virus_window_cycles,1276
vix_unit,cell_area_um2,2877.09
vix_unit,core_area_um2,45787.6
vix_unit,die_area_um2,45787.6
vix_unit,excepted_endpoints,888
vix_unit,exceptions,16
vix_unit,hold_slack_ns,0.008082
vix_unit,max_delays_ns,16.25
vix_unit,period_ns,1.25
vix_unit,positions_per_cycle_per_width,8
vix_unit,power_mw,34.4412
vix_unit,setup_slack_ns,0.067626
vix_unit,synth_cells,13697
vix_unit,timed_endpoints,21884
vix_unit,wire_length_um,457749
vix_unit_1000,bench_cycles,2425
vix_unit_1000,bench_first_ready_lane7_cycles,48
vix_unit_1000,bench_job_cycles,2298
vix_unit_1000,bench_job_positions_per_cycle,42.78
vix_unit_1000,bench_load_toggle_bits_per_beat,56
vix_unit_1000,bench_match_latency_cycles,3
vix_unit_1000,bench_merge_width,8
vix_unit_1000,bench_positions_per_cycle,64
vix_unit_1000,bench_sustained_end_ns,2223.5
vix_unit_1000,bench_sustained_start_ns,1199.5
vix_unit_1000,bench_virus_end_ns,2219.5
vix_unit_1000,bench_virus_load_busy_percent,100
vix_unit_1000,bench_virus_pattern,2
vix_unit_1000,bench_virus_start_ns,943.5
vix_unit_1000,bench_virus_store_busy_percent,100
vix_unit_1000,bench_virus_window_cycles,1276
vix_unit_1000,cell_area_um2,3214.03
vix_unit_1000,core_area_um2,45787.6
vix_unit_1000,die_area_um2,45787.6
vix_unit_1000,excepted_endpoints,954
vix_unit_1000,exceptions,16
vix_unit_1000,hold_slack_ns,0.010243
vix_unit_1000,max_delays_ns,16
vix_unit_1000,period_ns,1
vix_unit_1000,positions_per_cycle_per_width,8
vix_unit_1000,power_mw,43.982
vix_unit_1000,setup_slack_ns,0.070838
vix_unit_1000,synth_cells,15399
vix_unit_1000,timed_endpoints,22248
vix_unit_1000,wire_length_um,477274
vix_unit_900,bench_cycles,2334
vix_unit_900,bench_first_ready_lane7_cycles,48
vix_unit_900,bench_job_cycles,2249
vix_unit_900,bench_job_positions_per_cycle,43.71
vix_unit_900,bench_load_toggle_bits_per_beat,56
vix_unit_900,bench_match_latency_cycles,3
vix_unit_900,bench_merge_width,8
vix_unit_900,bench_positions_per_cycle,64
vix_unit_900,bench_sustained_end_ns,2410.32
vix_unit_900,bench_sustained_start_ns,1272.65
vix_unit_900,bench_virus_end_ns,2391.43
vix_unit_900,bench_virus_load_busy_percent,100
vix_unit_900,bench_virus_pattern,2
vix_unit_900,bench_virus_start_ns,973.792
vix_unit_900,bench_virus_store_busy_percent,100
vix_unit_900,bench_virus_window_cycles,1276
vix_unit_900,cell_area_um2,3097.97
vix_unit_900,core_area_um2,45787.6
vix_unit_900,die_area_um2,45787.6
vix_unit_900,excepted_endpoints,954
vix_unit_900,exceptions,16
vix_unit_900,hold_slack_ns,0.010729
vix_unit_900,max_delays_ns,16.111
vix_unit_900,period_ns,1.111
vix_unit_900,positions_per_cycle_per_width,8
vix_unit_900,power_mw,38.8697
vix_unit_900,setup_slack_ns,0.104687
vix_unit_900,synth_cells,15021
vix_unit_900,timed_endpoints,22248
vix_unit_900,wire_length_um,466202
vix_unit_900_eco2,bench_cycles,2334
vix_unit_900_eco2,bench_first_ready_lane7_cycles,48
vix_unit_900_eco2,bench_job_cycles,2249
vix_unit_900_eco2,bench_job_positions_per_cycle,43.71
vix_unit_900_eco2,bench_load_toggle_bits_per_beat,56
vix_unit_900_eco2,bench_match_latency_cycles,3
vix_unit_900_eco2,bench_merge_width,8
vix_unit_900_eco2,bench_positions_per_cycle,64
vix_unit_900_eco2,bench_sustained_end_ns,2410.32
vix_unit_900_eco2,bench_sustained_start_ns,1272.65
vix_unit_900_eco2,bench_virus_end_ns,2391.43
vix_unit_900_eco2,bench_virus_load_busy_percent,100
vix_unit_900_eco2,bench_virus_pattern,2
vix_unit_900_eco2,bench_virus_start_ns,973.792
vix_unit_900_eco2,bench_virus_store_busy_percent,100
vix_unit_900_eco2,bench_virus_window_cycles,1276
vix_unit_900_eco2,cell_area_um2,3440.21
vix_unit_900_eco2,core_area_um2,45787.6
vix_unit_900_eco2,die_area_um2,45787.6
vix_unit_900_eco2,excepted_endpoints,954
vix_unit_900_eco2,exceptions,16
vix_unit_900_eco2,hold_slack_ns,0.01544
vix_unit_900_eco2,max_delays_ns,16.111
vix_unit_900_eco2,period_ns,1.111
vix_unit_900_eco2,positions_per_cycle_per_width,8
vix_unit_900_eco2,power_mw,38.9327
vix_unit_900_eco2,setup_slack_ns,0.0531
vix_unit_900_eco2,synth_cells,14915
vix_unit_900_eco2,timed_endpoints,22246
vix_unit_900_eco2,wire_length_um,478553
vix_unit_eco1,bench_cycles,2271
vix_unit_eco1,bench_first_ready_lane7_cycles,48
vix_unit_eco1,bench_job_cycles,2195
vix_unit_eco1,bench_job_positions_per_cycle,44.79
vix_unit_eco1,bench_load_toggle_bits_per_beat,56
vix_unit_eco1,bench_match_latency_cycles,3
vix_unit_eco1,bench_merge_width,8
vix_unit_eco1,bench_positions_per_cycle,64
vix_unit_eco1,bench_sustained_end_ns,2636.88
vix_unit_eco1,bench_sustained_start_ns,1356.88
vix_unit_eco1,bench_virus_end_ns,2633.12
vix_unit_eco1,bench_virus_load_busy_percent,100
vix_unit_eco1,bench_virus_pattern,2
vix_unit_eco1,bench_virus_start_ns,1038.12
vix_unit_eco1,bench_virus_store_busy_percent,100
vix_unit_eco1,bench_virus_window_cycles,1276
vix_unit_eco1,cell_area_um2,2906.03
vix_unit_eco1,core_area_um2,45787.6
vix_unit_eco1,die_area_um2,45787.6
vix_unit_eco1,excepted_endpoints,952
vix_unit_eco1,exceptions,16
vix_unit_eco1,hold_slack_ns,0.007949
vix_unit_eco1,max_delays_ns,16.25
vix_unit_eco1,period_ns,1.25
vix_unit_eco1,positions_per_cycle_per_width,8
vix_unit_eco1,power_mw,34.5046
vix_unit_eco1,setup_slack_ns,0.067598
vix_unit_eco1,synth_cells,14065
vix_unit_eco1,timed_endpoints,22012
vix_unit_eco1,wire_length_um,461969
vix_unit_narrow_1000,bench_cycles,2425
vix_unit_narrow_1000,bench_first_ready_lane7_cycles,48
vix_unit_narrow_1000,bench_job_cycles,2298
vix_unit_narrow_1000,bench_job_positions_per_cycle,42.78
vix_unit_narrow_1000,bench_load_toggle_bits_per_beat,56
vix_unit_narrow_1000,bench_match_latency_cycles,3
vix_unit_narrow_1000,bench_merge_width,8
vix_unit_narrow_1000,bench_positions_per_cycle,64
vix_unit_narrow_1000,bench_sustained_end_ns,2223.5
vix_unit_narrow_1000,bench_sustained_start_ns,1199.5
vix_unit_narrow_1000,bench_virus_end_ns,2219.5
vix_unit_narrow_1000,bench_virus_load_busy_percent,100
vix_unit_narrow_1000,bench_virus_pattern,2
vix_unit_narrow_1000,bench_virus_start_ns,943.5
vix_unit_narrow_1000,bench_virus_store_busy_percent,100
vix_unit_narrow_1000,bench_virus_window_cycles,1276
vix_unit_narrow_1000,cell_area_um2,3206.75
vix_unit_narrow_1000,core_area_um2,45746.9
vix_unit_narrow_1000,die_area_um2,45746.9
vix_unit_narrow_1000,excepted_endpoints,954
vix_unit_narrow_1000,exceptions,16
vix_unit_narrow_1000,hold_slack_ns,0.011309
vix_unit_narrow_1000,max_delays_ns,16
vix_unit_narrow_1000,period_ns,1
vix_unit_narrow_1000,positions_per_cycle_per_width,8
vix_unit_narrow_1000,power_mw,45.5214
vix_unit_narrow_1000,setup_slack_ns,0.075765
vix_unit_narrow_1000,synth_cells,15388
vix_unit_narrow_1000,timed_endpoints,22248
vix_unit_narrow_1000,wire_length_um,553175
