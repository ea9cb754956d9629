name,figure,value
doa_angle,bench_detection_cycles,768
doa_angle,bench_workload_beats,40960
doa_angle,bench_workload_cycles,43469
doa_angle,bench_workload_end_ns,70773.4
doa_angle,bench_workload_stall_cycles,2509
doa_angle,bench_workload_start_ns,31260.1
doa_angle,cell_area_um2,5437.89
doa_angle,core_area_um2,32979.3
doa_angle,die_area_um2,33764.5
doa_angle,excepted_endpoints,0
doa_angle,exceptions,4
doa_angle,hold_slack_ns,0.007771
doa_angle,period_ns,0.909
doa_angle,power_mw,48.1
doa_angle,setup_slack_ns,0.004311
doa_angle,synth_cells,32269
doa_angle,timed_endpoints,32418
doa_angle,wire_length_um,262537
doa_top,bench_detection_cycles,768
doa_top,bench_workload_beats,40960
doa_top,bench_workload_cycles,43469
doa_top,bench_workload_end_ns,70773.4
doa_top,bench_workload_stall_cycles,2509
doa_top,bench_workload_start_ns,31260.1
doa_top,cell_area_um2,3899.76
doa_top,core_area_um2,222473
doa_top,die_area_um2,224595
doa_top,excepted_endpoints,632
doa_top,exceptions,19
doa_top,hold_slack_ns,0.009513
doa_top,max_delays_ns,0.909
doa_top,period_ns,0.909
doa_top,power_mw,213.479
doa_top,setup_slack_ns,0.021521
doa_top,synth_cells,23397
doa_top,timed_endpoints,38055
doa_top,wire_length_um,301341
doa_top-iso,bench_detection_cycles,768
doa_top-iso,bench_workload_end_ns,44713.7
doa_top-iso,bench_workload_start_ns,23813.2
doa_top-iso,cell_area_um2,3913.87
doa_top-iso,core_area_um2,222473
doa_top-iso,die_area_um2,224595
doa_top-iso,excepted_endpoints,632
doa_top-iso,exceptions,19
doa_top-iso,hold_slack_ns,0.005012
doa_top-iso,max_delays_ns,0.909
doa_top-iso,period_ns,0.909
doa_top-iso,power_mw,205.155
doa_top-iso,setup_slack_ns,0.0154
doa_top-iso,synth_cells,23367
doa_top-iso,timed_endpoints,38055
doa_top-iso,wire_length_um,301966
