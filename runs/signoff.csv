name,figure,value
trig_tile,bench_hits_per_cycle,1
trig_tile,bench_workload_end_ns,81321.8
trig_tile,bench_workload_start_ns,53624.4
trig_tile,cell_area_um2,364143
trig_tile,core_area_um2,531703
trig_tile,die_area_um2,554390
trig_tile,excepted_endpoints,0
trig_tile,exceptions,3
trig_tile,hold_slack_ns,0.084194
trig_tile,period_ns,6.206
trig_tile,power_mw,22.7566
trig_tile,setup_slack_ns,0.310539
trig_tile,synth_cells,20439
trig_tile,timed_endpoints,12130
trig_tile,wire_length_um,979515
trig_top,bench_hits_per_cycle,1
trig_top,bench_workload_end_ns,81321.8
trig_top,bench_workload_start_ns,53624.4
trig_top,cell_area_um2,520170
trig_top,core_area_um2,4.33579e+06
trig_top,die_area_um2,4.4005e+06
trig_top,excepted_endpoints,12412
trig_top,exceptions,17
trig_top,hold_slack_ns,0.099278
trig_top,max_delays_ns,66.206
trig_top,period_ns,6.206
trig_top,power_mw,163.107
trig_top,setup_slack_ns,0.215286
trig_top,synth_cells,12560
trig_top,timed_endpoints,31289
trig_top,wire_length_um,2.6372e+06
trig_top_eco,bench_hits_per_cycle,1
trig_top_eco,bench_workload_end_ns,81956.7
trig_top_eco,bench_workload_start_ns,53393.5
trig_top_eco,cell_area_um2,503478
trig_top_eco,core_area_um2,4.33579e+06
trig_top_eco,die_area_um2,4.4005e+06
trig_top_eco,excepted_endpoints,12356
trig_top_eco,exceptions,17
trig_top_eco,hold_slack_ns,0.110759
trig_top_eco,max_delays_ns,66.4
trig_top_eco,period_ns,6.4
trig_top_eco,power_mw,157.211
trig_top_eco,setup_slack_ns,0.180594
trig_top_eco,synth_cells,12527
trig_top_eco,timed_endpoints,31205
trig_top_eco,wire_length_um,2.61733e+06
