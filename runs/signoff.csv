name,figure,value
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
