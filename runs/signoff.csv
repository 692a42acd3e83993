name,figure,value
salerno_vse,bench_cycles_per_pixel,1.99
salerno_vse,bench_frames_checked,1
salerno_vse,bench_pixels_checked,15360
salerno_vse,cell_area_um2,5167.85
salerno_vse,core_area_um2,115486
salerno_vse,die_area_um2,118623
salerno_vse,excepted_endpoints,8227
salerno_vse,exceptions,14
salerno_vse,hold_slack_ns,0.00731
salerno_vse,max_delays_ns,0.874
salerno_vse,period_ns,0.874
salerno_vse,power_mw,422.584
salerno_vse,setup_slack_ns,0.01112
salerno_vse,synth_cells,22587
salerno_vse,timed_endpoints,33477
salerno_vse,wire_length_um,365359
salerno_vse_eco,bench_cycles_per_pixel,1.99
salerno_vse_eco,bench_frames_checked,1
salerno_vse_eco,bench_pixels_checked,15360
salerno_vse_eco,cell_area_um2,5167.85
salerno_vse_eco,core_area_um2,115486
salerno_vse_eco,die_area_um2,118623
salerno_vse_eco,excepted_endpoints,8227
salerno_vse_eco,exceptions,14
salerno_vse_eco,hold_slack_ns,0.00731
salerno_vse_eco,max_delays_ns,0.874
salerno_vse_eco,period_ns,0.8418
salerno_vse_eco,power_mw,433.468
salerno_vse_eco,setup_slack_ns,0.01111
salerno_vse_eco,synth_cells,22587
salerno_vse_eco,timed_endpoints,33477
salerno_vse_eco,wire_length_um,365359
slice,bench_cycles_per_pixel,1.99
slice,bench_frames_checked,1
slice,bench_pixels_checked,15360
slice,cell_area_um2,8044.22
slice,core_area_um2,18477.4
slice,die_area_um2,19081.1
slice,excepted_endpoints,8351
slice,exceptions,2
slice,hold_slack_ns,0.007708
slice,period_ns,0.874
slice,power_mw,87.5561
slice,setup_slack_ns,0.009518
slice,synth_cells,50882
slice,timed_endpoints,37458
slice,wire_length_um,284537
slice_eco,bench_cycles_per_pixel,1.99
slice_eco,bench_frames_checked,1
slice_eco,bench_pixels_checked,15360
slice_eco,cell_area_um2,8049.17
slice_eco,core_area_um2,18477.4
slice_eco,die_area_um2,19081.1
slice_eco,excepted_endpoints,8351
slice_eco,exceptions,2
slice_eco,hold_slack_ns,0.007708
slice_eco,period_ns,0.8418
slice_eco,power_mw,89.9801
slice_eco,setup_slack_ns,-0.006688
slice_eco,synth_cells,50882
slice_eco,timed_endpoints,37458
slice_eco,wire_length_um,284558
