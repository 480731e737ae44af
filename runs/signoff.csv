name,figure,value
sgw_slice,bench_cycles_per_target,128
sgw_slice,cell_area_um2,5645.81
sgw_slice,core_area_um2,24348.5
sgw_slice,die_area_um2,25049.6
sgw_slice,excepted_endpoints,0
sgw_slice,exceptions,1
sgw_slice,hold_slack_ns,-0.048909
sgw_slice,period_ns,1
sgw_slice,power_mw,52.479
sgw_slice,setup_slack_ns,-0.063591
sgw_slice,synth_cells,33344
sgw_slice,timed_endpoints,34456
sgw_slice,wire_length_um,351751
