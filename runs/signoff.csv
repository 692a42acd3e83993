name,figure,value
slice,bench_cycles_per_pixel,1.99
slice,bench_frames_checked,1
slice,bench_pixels_checked,15360
slice,cell_area_um2,8683.98
slice,core_area_um2,18477.4
slice,die_area_um2,19081.1
slice,excepted_endpoints,8351
slice,exceptions,2
slice,hold_slack_ns,-0.001107
slice,period_ns,0.874
slice,power_mw,86.7896
slice,setup_slack_ns,0.009572
slice,synth_cells,50882
slice,timed_endpoints,34947
slice,wire_length_um,282728
