name,figure,value
salerno_vse,bench_cycles_per_pixel,1.99
salerno_vse,bench_frames_checked,8
salerno_vse,bench_pixels_checked,29360
salerno_vse,cell_area_um2,5229.28
salerno_vse,core_area_um2,115486
salerno_vse,die_area_um2,118623
salerno_vse,excepted_endpoints,8241
salerno_vse,exceptions,14
salerno_vse,hold_slack_ns,0.003313
salerno_vse,max_delays_ns,0.874
salerno_vse,period_ns,0.874
salerno_vse,power_mw,414.757
salerno_vse,setup_slack_ns,0.00688
salerno_vse,synth_cells,22487
salerno_vse,timed_endpoints,33533
salerno_vse,wire_length_um,395476
salerno_vse_eco,bench_cycles_per_pixel,1.99
salerno_vse_eco,bench_frames_checked,8
salerno_vse_eco,bench_pixels_checked,29360
salerno_vse_eco,cell_area_um2,5229.28
salerno_vse_eco,core_area_um2,115486
salerno_vse_eco,die_area_um2,118623
salerno_vse_eco,excepted_endpoints,8241
salerno_vse_eco,exceptions,14
salerno_vse_eco,hold_slack_ns,0.003313
salerno_vse_eco,max_delays_ns,0.874
salerno_vse_eco,period_ns,0.8418
salerno_vse_eco,power_mw,425.253
salerno_vse_eco,setup_slack_ns,0.011049
salerno_vse_eco,synth_cells,22487
salerno_vse_eco,timed_endpoints,33533
salerno_vse_eco,wire_length_um,395476
slice,bench_cycles_per_pixel,1.99
slice,bench_frames_checked,8
slice,bench_pixels_checked,29360
slice,cell_area_um2,8045.45
slice,core_area_um2,18477.4
slice,die_area_um2,19081.1
slice,excepted_endpoints,8351
slice,exceptions,2
slice,hold_slack_ns,0.008842
slice,period_ns,0.874
slice,power_mw,85.785
slice,setup_slack_ns,0.01014
slice,synth_cells,51486
slice,timed_endpoints,37458
slice,wire_length_um,275217
slice_eco,bench_cycles_per_pixel,1.99
slice_eco,bench_frames_checked,8
slice_eco,bench_pixels_checked,29360
slice_eco,cell_area_um2,8047.07
slice_eco,core_area_um2,18477.4
slice_eco,die_area_um2,19081.1
slice_eco,excepted_endpoints,8351
slice_eco,exceptions,2
slice_eco,hold_slack_ns,0.008842
slice_eco,period_ns,0.8418
slice_eco,power_mw,88.1189
slice_eco,setup_slack_ns,0.010141
slice_eco,synth_cells,51486
slice_eco,timed_endpoints,37458
slice_eco,wire_length_um,275234
