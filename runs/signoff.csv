name,figure,value
doa_angle,bench_detection_cycles,768
doa_angle,bench_workload_end_ns,44658.3
doa_angle,bench_workload_start_ns,23758.2
doa_angle,cell_area_um2,5360.35
doa_angle,core_area_um2,32979.3
doa_angle,die_area_um2,33764.5
doa_angle,excepted_endpoints,0
doa_angle,exceptions,4
doa_angle,hold_slack_ns,0.007157
doa_angle,period_ns,0.909
doa_angle,power_mw,45.7893
doa_angle,setup_slack_ns,0.003794
doa_angle,synth_cells,32372
doa_angle,timed_endpoints,32418
doa_angle,wire_length_um,262465
