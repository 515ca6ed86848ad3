name,figure,value
dwe_slice,bench_k31_model_pixels_per_cycle,4
dwe_slice,bench_k31_pixels_per_cycle,3.954
dwe_slice,bench_k8_model_pixels_per_cycle,16
dwe_slice,bench_k8_pixels_per_cycle,15.282
dwe_slice,cell_area_um2,17460.7
dwe_slice,core_area_um2,39883
dwe_slice,die_area_um2,40816.7
dwe_slice,excepted_endpoints,0
dwe_slice,exceptions,4
dwe_slice,hold_slack_ns,0.007971
dwe_slice,period_ns,0.703
dwe_slice,power_mw,185.851
dwe_slice,setup_slack_ns,0.016079
dwe_slice,synth_cells,103322
dwe_slice,timed_endpoints,90198
dwe_slice,wire_length_um,732337
