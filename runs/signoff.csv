name,figure,value
pws_slice,bench_cycles,5031
pws_slice,bench_idle_end_ns,6061.15
pws_slice,bench_idle_start_ns,4615.15
pws_slice,bench_load_end_ns,4163.27
pws_slice,bench_load_start_ns,1271.28
pws_slice,bench_update_gups,1.66
pws_slice,cell_area_um2,4400.86
pws_slice,core_area_um2,21732.7
pws_slice,die_area_um2,22052.2
pws_slice,excepted_endpoints,0
pws_slice,exceptions,3
pws_slice,hold_slack_ns,0.012889
pws_slice,period_ns,1.2048
pws_slice,power_mw,33.4904
pws_slice,setup_slack_ns,0.024774
pws_slice,synth_cells,23910
pws_slice,timed_endpoints,21192
pws_slice,wire_length_um,590670
