name,figure,value
hsce,bench_grating_pixels_per_kcycle,8000
hsce,bench_vertical_edges_pixels_per_kcycle,8000
hsce,cell_area_um2,19456.5
hsce,core_area_um2,91704
hsce,die_area_um2,94389
hsce,excepted_endpoints,710
hsce,exceptions,14
hsce,hold_slack_ns,0.009447
hsce,max_delays_ns,5.909
hsce,period_ns,0.909
hsce,power_mw,276.81
hsce,setup_slack_ns,0.020736
hsce,synth_cells,106216
hsce,timed_endpoints,88746
hsce,wire_length_um,1.59186e+06
hsce-eco,bench_grating_pixels_per_kcycle,8000
hsce-eco,bench_vertical_edges_pixels_per_kcycle,8000
hsce-eco,cell_area_um2,19874.7
hsce-eco,core_area_um2,91704
hsce-eco,die_area_um2,94389
hsce-eco,eco_cells_added_moved,16761
hsce-eco,excepted_endpoints,710
hsce-eco,exceptions,14
hsce-eco,hold_slack_ns,0.009259
hsce-eco,max_delays_ns,5.909
hsce-eco,period_ns,0.909
hsce-eco,power_mw,277.789
hsce-eco,setup_slack_ns,-0.030097
hsce-eco,synth_cells,106650
hsce-eco,timed_endpoints,88850
hsce-eco,wire_length_um,1.62471e+06
