name,figure,value
sgw_slice,bench_cycles_per_target,128
sgw_slice,bench_loaded_cycles_per_target,128
sgw_slice,bench_saturated_cycles_per_target,158
sgw_slice,cell_area_um2,5796.9
sgw_slice,core_area_um2,24348.5
sgw_slice,die_area_um2,25049.6
sgw_slice,excepted_endpoints,0
sgw_slice,exceptions,1
sgw_slice,hold_slack_ns,0.003976
sgw_slice,period_ns,1
sgw_slice,power_mw,51.722
sgw_slice,setup_slack_ns,0.000822
sgw_slice,synth_cells,33654
sgw_slice,timed_endpoints,34480
sgw_slice,wire_length_um,370770
sgw_top,bench_cycles_per_target,128
sgw_top,bench_loaded_cycles_per_target,128
sgw_top,bench_saturated_cycles_per_target,158
sgw_top,cell_area_um2,6395.74
sgw_top,core_area_um2,298682
sgw_top,die_area_um2,301299
sgw_top,excepted_endpoints,8
sgw_top,exceptions,9
sgw_top,hold_slack_ns,0.007218
sgw_top,max_delays_ns,0.8
sgw_top,period_ns,1
sgw_top,power_mw,423.629
sgw_top,setup_slack_ns,0.003316
sgw_top,synth_cells,21773
sgw_top,timed_endpoints,40525
sgw_top,wire_length_um,1.08594e+06
