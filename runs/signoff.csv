name,figure,value
jet_builder,bench_event_interval_cycles,144
jet_builder,bench_latency_max_cycles,167
jet_builder,bench_latency_min_cycles,167
jet_builder,bench_slots,16
jet_builder,cell_area_um2,8751.7
jet_builder,core_area_um2,53799.2
jet_builder,die_area_um2,54867.5
jet_builder,excepted_endpoints,1724
jet_builder,exceptions,8
jet_builder,hold_slack_ns,0.009317
jet_builder,interval_over_budget_cycles,0
jet_builder,latency_over_budget_cycles,-39
jet_builder,latency_spread_cycles,0
jet_builder,max_delays_ns,0.943
jet_builder,period_ns,0.943
jet_builder,power_mw,92.222
jet_builder,setup_slack_ns,0.112471
jet_builder,synth_cells,33024
jet_builder,timed_endpoints,56840
jet_builder,wire_length_um,447498
jet_builder_1g2,bench_event_interval_cycles,144
jet_builder_1g2,bench_latency_max_cycles,167
jet_builder_1g2,bench_latency_min_cycles,167
jet_builder_1g2,bench_slots,16
jet_builder_1g2,cell_area_um2,8745.78
jet_builder_1g2,core_area_um2,53799.2
jet_builder_1g2,die_area_um2,54867.5
jet_builder_1g2,excepted_endpoints,1724
jet_builder_1g2,exceptions,8
jet_builder_1g2,hold_slack_ns,0.010175
jet_builder_1g2,interval_over_budget_cycles,0
jet_builder_1g2,latency_over_budget_cycles,-39
jet_builder_1g2,latency_spread_cycles,0
jet_builder_1g2,max_delays_ns,0.833
jet_builder_1g2,period_ns,0.833
jet_builder_1g2,power_mw,102.843
jet_builder_1g2,setup_slack_ns,0.04461
jet_builder_1g2,synth_cells,33140
jet_builder_1g2,timed_endpoints,57004
jet_builder_1g2,wire_length_um,442654
jet_builder_eco,bench_event_interval_cycles,144
jet_builder_eco,bench_latency_max_cycles,167
jet_builder_eco,bench_latency_min_cycles,167
jet_builder_eco,bench_slots,16
jet_builder_eco,cell_area_um2,8772.82
jet_builder_eco,core_area_um2,53799.2
jet_builder_eco,die_area_um2,54867.5
jet_builder_eco,excepted_endpoints,1724
jet_builder_eco,exceptions,8
jet_builder_eco,hold_slack_ns,0.009317
jet_builder_eco,interval_over_budget_cycles,0
jet_builder_eco,latency_over_budget_cycles,-39
jet_builder_eco,latency_spread_cycles,0
jet_builder_eco,max_delays_ns,0.943
jet_builder_eco,period_ns,0.943
jet_builder_eco,power_mw,92.2884
jet_builder_eco,setup_slack_ns,0.112368
jet_builder_eco,synth_cells,33168
jet_builder_eco,timed_endpoints,57004
jet_builder_eco,wire_length_um,451309
jet_builder_metal,bench_event_interval_cycles,144
jet_builder_metal,bench_jet_flag_bursts,18
jet_builder_metal,bench_latency_max_cycles,167
jet_builder_metal,bench_latency_min_cycles,167
jet_builder_metal,bench_region_flag_bursts,37
jet_builder_metal,bench_slots,16
jet_builder_metal,cell_area_um2,8919.64
jet_builder_metal,core_area_um2,53799.2
jet_builder_metal,die_area_um2,54867.5
jet_builder_metal,excepted_endpoints,1724
jet_builder_metal,exceptions,8
jet_builder_metal,hold_slack_ns,0.009694
jet_builder_metal,interval_over_budget_cycles,0
jet_builder_metal,latency_over_budget_cycles,-39
jet_builder_metal,latency_spread_cycles,0
jet_builder_metal,max_delays_ns,0.833
jet_builder_metal,period_ns,0.833
jet_builder_metal,power_mw,103.025
jet_builder_metal,setup_slack_ns,0.061784
jet_builder_metal,synth_cells,33172
jet_builder_metal,timed_endpoints,57256
jet_builder_metal,wire_length_um,461810
jet_builder_s18,bench_event_interval_cycles,158
jet_builder_s18,bench_jet_flag_bursts,18
jet_builder_s18,bench_latency_max_cycles,183
jet_builder_s18,bench_latency_min_cycles,183
jet_builder_s18,bench_region_flag_bursts,31
jet_builder_s18,bench_slots,18
jet_builder_s18,cell_area_um2,9215.62
jet_builder_s18,core_area_um2,57199.2
jet_builder_s18,die_area_um2,58300.5
jet_builder_s18,excepted_endpoints,1724
jet_builder_s18,exceptions,8
jet_builder_s18,hold_slack_ns,0.013327
jet_builder_s18,interval_over_budget_cycles,0
jet_builder_s18,latency_over_budget_cycles,-37
jet_builder_s18,latency_spread_cycles,0
jet_builder_s18,max_delays_ns,0.943
jet_builder_s18,period_ns,0.943
jet_builder_s18,power_mw,96.6332
jet_builder_s18,setup_slack_ns,0.110267
jet_builder_s18,synth_cells,34425
jet_builder_s18,timed_endpoints,58348
jet_builder_s18,wire_length_um,468867
jet_builder_spare,bench_event_interval_cycles,144
jet_builder_spare,bench_latency_max_cycles,167
jet_builder_spare,bench_latency_min_cycles,167
jet_builder_spare,bench_slots,16
jet_builder_spare,cell_area_um2,8919.64
jet_builder_spare,core_area_um2,53799.2
jet_builder_spare,die_area_um2,54867.5
jet_builder_spare,excepted_endpoints,1724
jet_builder_spare,exceptions,8
jet_builder_spare,hold_slack_ns,0.009732
jet_builder_spare,interval_over_budget_cycles,0
jet_builder_spare,latency_over_budget_cycles,-39
jet_builder_spare,latency_spread_cycles,0
jet_builder_spare,max_delays_ns,0.833
jet_builder_spare,period_ns,0.833
jet_builder_spare,power_mw,103.121
jet_builder_spare,setup_slack_ns,0.061771
jet_builder_spare,synth_cells,33142
jet_builder_spare,timed_endpoints,57236
jet_builder_spare,wire_length_um,459890
jet_tile,bench_merge_iteration_cycles,7
jet_tile,bench_tile_last_jet_cycles,130
jet_tile,cell_area_um2,1802.99
jet_tile,core_area_um2,2877.47
jet_tile,die_area_um2,3122.64
jet_tile,excepted_endpoints,556
jet_tile,exceptions,6
jet_tile,hold_slack_ns,0.010032
jet_tile,max_delays_ns,30.943
jet_tile,period_ns,0.943
jet_tile,power_mw,1.3012
jet_tile,setup_slack_ns,0.027299
jet_tile,synth_cells,10573
jet_tile,timed_endpoints,8130
jet_tile,wire_length_um,59258.8
jet_tile_1g2,bench_merge_iteration_cycles,7
jet_tile_1g2,bench_tile_last_jet_cycles,130
jet_tile_1g2,cell_area_um2,1781.82
jet_tile_1g2,core_area_um2,2877.47
jet_tile_1g2,die_area_um2,3122.64
jet_tile_1g2,excepted_endpoints,556
jet_tile_1g2,exceptions,6
jet_tile_1g2,hold_slack_ns,0.013458
jet_tile_1g2,max_delays_ns,30.833
jet_tile_1g2,period_ns,0.833
jet_tile_1g2,power_mw,1.58869
jet_tile_1g2,setup_slack_ns,0.026985
jet_tile_1g2,synth_cells,10419
jet_tile_1g2,timed_endpoints,8130
jet_tile_1g2,wire_length_um,56637.7
jet_tile_s18,bench_merge_iteration_cycles,7
jet_tile_s18,bench_slots,18
jet_tile_s18,bench_tile_last_jet_cycles,146
jet_tile_s18,cell_area_um2,1974.61
jet_tile_s18,core_area_um2,3158.61
jet_tile_s18,die_area_um2,3414.52
jet_tile_s18,excepted_endpoints,556
jet_tile_s18,exceptions,6
jet_tile_s18,hold_slack_ns,0.012818
jet_tile_s18,max_delays_ns,30.943
jet_tile_s18,period_ns,0.943
jet_tile_s18,power_mw,1.4005
jet_tile_s18,setup_slack_ns,0.029093
jet_tile_s18,synth_cells,11205
jet_tile_s18,timed_endpoints,8882
jet_tile_s18,wire_length_um,64559.8
jet_tile_spare,bench_merge_iteration_cycles,7
jet_tile_spare,bench_tile_last_jet_cycles,130
jet_tile_spare,cell_area_um2,1803.62
jet_tile_spare,core_area_um2,2877.47
jet_tile_spare,die_area_um2,3122.64
jet_tile_spare,excepted_endpoints,556
jet_tile_spare,exceptions,6
jet_tile_spare,hold_slack_ns,0.01276
jet_tile_spare,max_delays_ns,30.833
jet_tile_spare,period_ns,0.833
jet_tile_spare,power_mw,1.53547
jet_tile_spare,setup_slack_ns,0.027174
jet_tile_spare,synth_cells,10419
jet_tile_spare,timed_endpoints,8162
jet_tile_spare,wire_length_um,57271.8
