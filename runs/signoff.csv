name,figure,value
hsce,bench_blank_frames_pixels_per_kcycle,8000
hsce,bench_grating_pixels_per_kcycle,8000
hsce,bench_vertical_edges_pixels_per_kcycle,8000
hsce,cell_area_um2,19768.7
hsce,core_area_um2,91704
hsce,die_area_um2,94389
hsce,excepted_endpoints,710
hsce,exceptions,14
hsce,hold_slack_ns,0.011844
hsce,max_delays_ns,5.909
hsce,period_ns,0.909
hsce,power_mw,281.553
hsce,setup_slack_ns,0.022213
hsce,synth_cells,109166
hsce,timed_endpoints,89338
hsce,wire_length_um,1.58139e+06
hsce-eco,bench_blank_frames_pixels_per_kcycle,8000
hsce-eco,bench_grating_pixels_per_kcycle,8000
hsce-eco,bench_vertical_edges_pixels_per_kcycle,8000
hsce-eco,cell_area_um2,19972.8
hsce-eco,core_area_um2,91704
hsce-eco,die_area_um2,94389
hsce-eco,eco_cells_added_moved,18186
hsce-eco,excepted_endpoints,710
hsce-eco,exceptions,14
hsce-eco,hold_slack_ns,0.011924
hsce-eco,max_delays_ns,5.909
hsce-eco,period_ns,0.909
hsce-eco,power_mw,281.846
hsce-eco,setup_slack_ns,0.012933
hsce-eco,synth_cells,108511
hsce-eco,timed_endpoints,89442
hsce-eco,wire_length_um,1.61195e+06
