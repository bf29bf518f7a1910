name,figure,value
trig_tile,bench_hits_per_cycle,1
trig_tile,bench_workload_end_ns,81956.7
trig_tile,bench_workload_start_ns,53393.5
trig_tile,cell_area_um2,354800
trig_tile,core_area_um2,531703
trig_tile,die_area_um2,554390
trig_tile,excepted_endpoints,0
trig_tile,exceptions,3
trig_tile,hold_slack_ns,0.106674
trig_tile,period_ns,6.4
trig_tile,power_mw,21.5644
trig_tile,setup_slack_ns,0.446845
trig_tile,synth_cells,20411
trig_tile,timed_endpoints,12046
trig_tile,wire_length_um,958470
trig_top,bench_hits_per_cycle,1
trig_top,bench_workload_end_ns,81956.7
trig_top,bench_workload_start_ns,53393.5
trig_top,cell_area_um2,506386
trig_top,core_area_um2,4.33579e+06
trig_top,die_area_um2,4.4005e+06
trig_top,excepted_endpoints,12306
trig_top,exceptions,17
trig_top,hold_slack_ns,0.093334
trig_top,max_delays_ns,66.4
trig_top,period_ns,6.4
trig_top,power_mw,156.134
trig_top,setup_slack_ns,0.323112
trig_top,synth_cells,12548
trig_top,timed_endpoints,31130
trig_top,wire_length_um,2.62588e+06
