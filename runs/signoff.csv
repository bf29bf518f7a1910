name,figure,value
trig_tile,bench_hits_per_cycle,1
trig_tile,bench_workload_end_ns,81956.7
trig_tile,bench_workload_start_ns,53393.5
trig_tile,cell_area_um2,407473
trig_tile,core_area_um2,622579
trig_tile,die_area_um2,646892
trig_tile,excepted_endpoints,0
trig_tile,exceptions,3
trig_tile,hold_slack_ns,0.113542
trig_tile,period_ns,6.4
trig_tile,power_mw,23.2306
trig_tile,setup_slack_ns,0.315842
trig_tile,synth_cells,19843
trig_tile,timed_endpoints,16456
trig_tile,wire_length_um,1.03845e+06
trig_top,bench_hits_per_cycle,1
trig_top,bench_workload_end_ns,81956.7
trig_top,bench_workload_start_ns,53393.5
trig_top,cell_area_um2,498828
trig_top,core_area_um2,4.67082e+06
trig_top,die_area_um2,4.73867e+06
trig_top,excepted_endpoints,12186
trig_top,exceptions,17
trig_top,hold_slack_ns,0.089964
trig_top,max_delays_ns,66.4
trig_top,period_ns,6.4
trig_top,power_mw,142.556
trig_top,setup_slack_ns,0.35012
trig_top,synth_cells,13622
trig_top,timed_endpoints,31094
trig_top,wire_length_um,2.65977e+06
trig_top_eco,bench_hits_per_cycle,1
trig_top_eco,bench_workload_end_ns,81956.7
trig_top_eco,bench_workload_start_ns,53393.5
trig_top_eco,cell_area_um2,502803
trig_top_eco,core_area_um2,4.67082e+06
trig_top_eco,die_area_um2,4.73867e+06
trig_top_eco,excepted_endpoints,12274
trig_top_eco,exceptions,17
trig_top_eco,hold_slack_ns,0.08893
trig_top_eco,max_delays_ns,66.4
trig_top_eco,period_ns,6.4
trig_top_eco,power_mw,141.366
trig_top_eco,setup_slack_ns,0.272994
trig_top_eco,synth_cells,13643
trig_top_eco,timed_endpoints,31094
trig_top_eco,wire_length_um,2.6957e+06
