name,figure,value
trig_tile,bench_hits_per_cycle,1
trig_tile,bench_workload_end_ns,81956.7
trig_tile,bench_workload_start_ns,53393.5
trig_tile,cell_area_um2,361913
trig_tile,core_area_um2,531703
trig_tile,die_area_um2,554390
trig_tile,excepted_endpoints,0
trig_tile,exceptions,3
trig_tile,hold_slack_ns,0.13647
trig_tile,period_ns,6.4
trig_tile,power_mw,21.8701
trig_tile,setup_slack_ns,0.087337
trig_tile,synth_cells,20441
trig_tile,timed_endpoints,12121
trig_tile,wire_length_um,982584
trig_top,bench_hits_per_cycle,1
trig_top,bench_workload_end_ns,81956.7
trig_top,bench_workload_start_ns,53393.5
trig_top,cell_area_um2,512768
trig_top,core_area_um2,4.33579e+06
trig_top,die_area_um2,4.4005e+06
trig_top,excepted_endpoints,12352
trig_top,exceptions,17
trig_top,hold_slack_ns,0.099271
trig_top,max_delays_ns,66.4
trig_top,period_ns,6.4
trig_top,power_mw,157.978
trig_top,setup_slack_ns,0.205455
trig_top,synth_cells,12544
trig_top,timed_endpoints,31199
trig_top,wire_length_um,2.61509e+06
trig_top_eco,bench_hits_per_cycle,1
trig_top_eco,bench_workload_end_ns,81956.7
trig_top_eco,bench_workload_start_ns,53393.5
trig_top_eco,cell_area_um2,512768
trig_top_eco,core_area_um2,4.33579e+06
trig_top_eco,die_area_um2,4.4005e+06
trig_top_eco,excepted_endpoints,12352
trig_top_eco,exceptions,17
trig_top_eco,hold_slack_ns,0.099271
trig_top_eco,max_delays_ns,66.4
trig_top_eco,period_ns,6.4
trig_top_eco,power_mw,157.978
trig_top_eco,setup_slack_ns,0.205455
trig_top_eco,synth_cells,12529
trig_top_eco,timed_endpoints,31199
trig_top_eco,wire_length_um,2.61533e+06
