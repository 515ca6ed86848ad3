name,figure,value
dwe_slice,bench_k31_model_pixels_per_cycle,4
dwe_slice,bench_k31_pixels_per_cycle,3.954
dwe_slice,bench_k8_model_pixels_per_cycle,16
dwe_slice,bench_k8_pixels_per_cycle,15.277
dwe_slice,cell_area_um2,18588.8
dwe_slice,core_area_um2,39883
dwe_slice,die_area_um2,40816.7
dwe_slice,excepted_endpoints,0
dwe_slice,exceptions,4
dwe_slice,hold_slack_ns,0.006916
dwe_slice,period_ns,0.703
dwe_slice,power_mw,187.312
dwe_slice,setup_slack_ns,0.013092
dwe_slice,synth_cells,109948
dwe_slice,timed_endpoints,93758
dwe_slice,wire_length_um,838241
dwe_slice_eco,bench_k31_model_pixels_per_cycle,4
dwe_slice_eco,bench_k31_pixels_per_cycle,3.952
dwe_slice_eco,bench_k8_model_pixels_per_cycle,16
dwe_slice_eco,bench_k8_pixels_per_cycle,15.257
dwe_slice_eco,cell_area_um2,18639.3
dwe_slice_eco,core_area_um2,39883
dwe_slice_eco,die_area_um2,40816.7
dwe_slice_eco,eco_touched_pct,1.5581
dwe_slice_eco,excepted_endpoints,0
dwe_slice_eco,exceptions,4
dwe_slice_eco,hold_slack_ns,0.011148
dwe_slice_eco,period_ns,0.68
dwe_slice_eco,power_mw,193.165
dwe_slice_eco,setup_slack_ns,0.00796
dwe_slice_eco,synth_cells,109948
dwe_slice_eco,timed_endpoints,93758
dwe_slice_eco,wire_length_um,838901
dwe_top,bench_k31_model_pixels_per_cycle,4
dwe_top,bench_k31_pixels_per_cycle,3.954
dwe_top,bench_k8_model_pixels_per_cycle,16
dwe_top,bench_k8_pixels_per_cycle,15.277
dwe_top,cell_area_um2,7737.85
dwe_top,core_area_um2,243909
dwe_top,die_area_um2,248284
dwe_top,excepted_endpoints,2208
dwe_top,exceptions,19
dwe_top,hold_slack_ns,0.015092
dwe_top,max_delays_ns,0.6
dwe_top,period_ns,0.703
dwe_top,power_mw,795.191
dwe_top,setup_slack_ns,0.043569
dwe_top,synth_cells,28108
dwe_top,timed_endpoints,53148
dwe_top,wire_length_um,563180
dwe_top_eco,bench_k31_model_pixels_per_cycle,4
dwe_top_eco,bench_k31_pixels_per_cycle,3.952
dwe_top_eco,bench_k8_model_pixels_per_cycle,16
dwe_top_eco,bench_k8_pixels_per_cycle,15.257
dwe_top_eco,cell_area_um2,7754.85
dwe_top_eco,core_area_um2,243909
dwe_top_eco,die_area_um2,248284
dwe_top_eco,eco_touched_pct,0.608405
dwe_top_eco,excepted_endpoints,2208
dwe_top_eco,exceptions,19
dwe_top_eco,hold_slack_ns,0.017734
dwe_top_eco,max_delays_ns,0.6
dwe_top_eco,period_ns,0.68
dwe_top_eco,power_mw,819.769
dwe_top_eco,setup_slack_ns,0.020462
dwe_top_eco,synth_cells,28108
dwe_top_eco,timed_endpoints,53148
dwe_top_eco,wire_length_um,563333
