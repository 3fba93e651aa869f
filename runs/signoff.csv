name,figure,value
hsce,bench_cycles,112470
hsce,bench_density_pixels_per_kcycle,8000
hsce,bench_grating_pixels_per_kcycle,8000
hsce,bench_pixels_per_kcycle,4294
hsce,bench_vertical_edges_pixels_per_kcycle,8000
hsce,bench_workload_end_ns,104681
hsce,bench_workload_start_ns,2446
hsce,cell_area_um2,17281.1
hsce,core_area_um2,91704
hsce,die_area_um2,94389
hsce,excepted_endpoints,710
hsce,exceptions,14
hsce,hold_slack_ns,0.012783
hsce,max_delays_ns,5.909
hsce,period_ns,0.909
hsce,power_mw,251.959
hsce,setup_slack_ns,0.0148
hsce,synth_cells,93368
hsce,timed_endpoints,80658
hsce,wire_length_um,1.33968e+06
