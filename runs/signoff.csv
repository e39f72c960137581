name,figure,value
pws_engine,bench_cycles,5165
pws_engine,bench_hot_word_updates_per_cycle,1
pws_engine,bench_idle_end_ns,6222.62
pws_engine,bench_idle_start_ns,4776.62
pws_engine,bench_load_end_ns,4239.19
pws_engine,bench_load_start_ns,1347.19
pws_engine,bench_one_way_updates_per_cycle,0.5045
pws_engine,bench_random_hit_updates_per_cycle,1.9999
pws_engine,bench_random_updates_per_cycle,2
pws_engine,bench_spread_updates_per_cycle,2
pws_engine,bench_update_gups,1.66
pws_engine,cell_area_um2,8006.24
pws_engine,core_area_um2,252504
pws_engine,die_area_um2,254812
pws_engine,excepted_endpoints,8
pws_engine,exceptions,6
pws_engine,hold_slack_ns,0.014037
pws_engine,max_delays_ns,13.6144
pws_engine,period_ns,1.2048
pws_engine,power_mw,250.34
pws_engine,setup_slack_ns,0.028445
pws_engine,synth_cells,34873
pws_engine,timed_endpoints,53660
pws_engine,wire_length_um,983526
pws_engine-eco1,bench_cycles,5165
pws_engine-eco1,bench_idle_end_ns,6222.62
pws_engine-eco1,bench_idle_start_ns,4776.62
pws_engine-eco1,bench_load_end_ns,4239.19
pws_engine-eco1,bench_load_start_ns,1347.19
pws_engine-eco1,bench_update_gups,1.66
pws_engine-eco1,cell_area_um2,5700.77
pws_engine-eco1,core_area_um2,252504
pws_engine-eco1,die_area_um2,254812
pws_engine-eco1,excepted_endpoints,8
pws_engine-eco1,exceptions,6
pws_engine-eco1,hold_slack_ns,0.010565
pws_engine-eco1,max_delays_ns,13.6144
pws_engine-eco1,period_ns,1.2048
pws_engine-eco1,power_mw,249.714
pws_engine-eco1,setup_slack_ns,0.021852
pws_engine-eco1,synth_cells,23905
pws_engine-eco1,timed_endpoints,38206
pws_engine-eco1,wire_length_um,888801
pws_slice,bench_cycles,5165
pws_slice,bench_hot_word_updates_per_cycle,1
pws_slice,bench_idle_end_ns,6222.62
pws_slice,bench_idle_start_ns,4776.62
pws_slice,bench_load_end_ns,4239.19
pws_slice,bench_load_start_ns,1347.19
pws_slice,bench_one_way_updates_per_cycle,0.5045
pws_slice,bench_random_hit_updates_per_cycle,1.9999
pws_slice,bench_random_updates_per_cycle,2
pws_slice,bench_spread_updates_per_cycle,2
pws_slice,bench_update_gups,1.66
pws_slice,cell_area_um2,3767.98
pws_slice,core_area_um2,21732.7
pws_slice,die_area_um2,22052.2
pws_slice,excepted_endpoints,0
pws_slice,exceptions,3
pws_slice,hold_slack_ns,0.012912
pws_slice,period_ns,1.2048
pws_slice,power_mw,30.4314
pws_slice,setup_slack_ns,0.021177
pws_slice,synth_cells,20016
pws_slice,timed_endpoints,21844
pws_slice,wire_length_um,241530
pws_slice-eco1,bench_cycles,5165
pws_slice-eco1,bench_idle_end_ns,6222.62
pws_slice-eco1,bench_idle_start_ns,4776.62
pws_slice-eco1,bench_load_end_ns,4239.19
pws_slice-eco1,bench_load_start_ns,1347.19
pws_slice-eco1,bench_update_gups,1.66
pws_slice-eco1,cell_area_um2,3777.17
pws_slice-eco1,core_area_um2,21732.7
pws_slice-eco1,die_area_um2,22052.2
pws_slice-eco1,excepted_endpoints,0
pws_slice-eco1,exceptions,3
pws_slice-eco1,hold_slack_ns,0.012473
pws_slice-eco1,period_ns,1.2048
pws_slice-eco1,power_mw,30.4726
pws_slice-eco1,setup_slack_ns,0.012253
pws_slice-eco1,synth_cells,19869
pws_slice-eco1,timed_endpoints,21840
pws_slice-eco1,wire_length_um,250239
