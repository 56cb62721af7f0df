name,figure,value
bsf_lane,bench_idle_end_ns,3119.9
bsf_lane,bench_idle_start_ns,106.1
bsf_lane,bench_pixels_per_cycle,64
bsf_lane,bench_workload_end_ns,40919.2
bsf_lane,bench_workload_start_ns,38690.4
bsf_lane,cell_area_um2,3239.3
bsf_lane,core_area_um2,5068.71
bsf_lane,die_area_um2,5412.1
bsf_lane,excepted_endpoints,4862
bsf_lane,exceptions,16
bsf_lane,hold_slack_ns,0.013316
bsf_lane,max_delays_ns,12.541
bsf_lane,period_ns,0.941
bsf_lane,power_mw,1.31323
bsf_lane,setup_slack_ns,0.073195
bsf_lane,synth_cells,18736
bsf_lane,timed_endpoints,18156
bsf_lane,wire_length_um,86626.9
bsf_lane_spares,bench_idle_end_ns,3119.9
bsf_lane_spares,bench_idle_start_ns,106.1
bsf_lane_spares,bench_pixels_per_cycle,64
bsf_lane_spares,bench_workload_end_ns,40919.2
bsf_lane_spares,bench_workload_start_ns,38690.4
bsf_lane_spares,cell_area_um2,3282.32
bsf_lane_spares,core_area_um2,5068.71
bsf_lane_spares,die_area_um2,5412.1
bsf_lane_spares,excepted_endpoints,4866
bsf_lane_spares,exceptions,16
bsf_lane_spares,hold_slack_ns,0.009565
bsf_lane_spares,max_delays_ns,12.541
bsf_lane_spares,period_ns,0.941
bsf_lane_spares,power_mw,1.31391
bsf_lane_spares,setup_slack_ns,0.10338
bsf_lane_spares,synth_cells,16950
bsf_lane_spares,timed_endpoints,18164
bsf_lane_spares,wire_length_um,79918.9
bsf_top,bench_idle_end_ns,3119.9
bsf_top,bench_idle_start_ns,106.1
bsf_top,bench_pixels_per_cycle,64
bsf_top,bench_workload_end_ns,40919.2
bsf_top,bench_workload_start_ns,38690.4
bsf_top,cell_area_um2,4640.76
bsf_top,core_area_um2,98760
bsf_top,die_area_um2,100172
bsf_top,excepted_endpoints,5999
bsf_top,exceptions,16
bsf_top,hold_slack_ns,0.007796
bsf_top,max_delays_ns,10.941
bsf_top,period_ns,0.941
bsf_top,power_mw,133.206
bsf_top,setup_slack_ns,0.017335
bsf_top,synth_cells,16308
bsf_top,timed_endpoints,29953
bsf_top,wire_length_um,580471
bsf_top_eco,bench_idle_end_ns,3119.9
bsf_top_eco,bench_idle_start_ns,106.1
bsf_top_eco,bench_pixels_per_cycle,64
bsf_top_eco,bench_workload_end_ns,40919.2
bsf_top_eco,bench_workload_start_ns,38690.4
bsf_top_eco,cell_area_um2,4667.17
bsf_top_eco,core_area_um2,98760
bsf_top_eco,die_area_um2,100172
bsf_top_eco,excepted_endpoints,5929
bsf_top_eco,exceptions,15
bsf_top_eco,hold_slack_ns,0.007759
bsf_top_eco,max_delays_ns,10.941
bsf_top_eco,period_ns,0.941
bsf_top_eco,power_mw,131.535
bsf_top_eco,setup_slack_ns,0.017379
bsf_top_eco,synth_cells,16184
bsf_top_eco,timed_endpoints,30061
bsf_top_eco,wire_length_um,583625
bsf_top_metal,bench_idle_end_ns,3119.9
bsf_top_metal,bench_idle_start_ns,106.1
bsf_top_metal,bench_pixels_per_cycle,64
bsf_top_metal,bench_workload_end_ns,40919.2
bsf_top_metal,bench_workload_start_ns,38690.4
bsf_top_metal,cell_area_um2,4760.73
bsf_top_metal,core_area_um2,98760
bsf_top_metal,die_area_um2,100172
bsf_top_metal,excepted_endpoints,5930
bsf_top_metal,exceptions,15
bsf_top_metal,hold_slack_ns,0.007759
bsf_top_metal,max_delays_ns,10.941
bsf_top_metal,period_ns,0.941
bsf_top_metal,power_mw,131.54
bsf_top_metal,setup_slack_ns,0.017347
bsf_top_metal,synth_cells,16270
bsf_top_metal,timed_endpoints,30115
bsf_top_metal,wire_length_um,585003
bsf_top_spares,bench_idle_end_ns,3119.9
bsf_top_spares,bench_idle_start_ns,106.1
bsf_top_spares,bench_pixels_per_cycle,64
bsf_top_spares,bench_workload_end_ns,40919.2
bsf_top_spares,bench_workload_start_ns,38690.4
bsf_top_spares,cell_area_um2,4891.58
bsf_top_spares,core_area_um2,98760
bsf_top_spares,die_area_um2,100172
bsf_top_spares,excepted_endpoints,5946
bsf_top_spares,exceptions,15
bsf_top_spares,hold_slack_ns,0.003944
bsf_top_spares,max_delays_ns,10.941
bsf_top_spares,period_ns,0.941
bsf_top_spares,power_mw,131.766
bsf_top_spares,setup_slack_ns,0.009654
bsf_top_spares,synth_cells,16296
bsf_top_spares,timed_endpoints,30215
bsf_top_spares,wire_length_um,619273
