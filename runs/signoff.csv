name,figure,value
sgw_slice,bench_cycles_per_target,128
sgw_slice,cell_area_um2,5667.9
sgw_slice,core_area_um2,24348.5
sgw_slice,die_area_um2,25049.6
sgw_slice,excepted_endpoints,0
sgw_slice,exceptions,1
sgw_slice,hold_slack_ns,-0.047555
sgw_slice,period_ns,1
sgw_slice,power_mw,52.4862
sgw_slice,setup_slack_ns,-0.020458
sgw_slice,synth_cells,33344
sgw_slice,timed_endpoints,34456
sgw_slice,wire_length_um,352111
sgw_top,bench_cycles_per_target,128
sgw_top,cell_area_um2,5935.65
sgw_top,core_area_um2,298682
sgw_top,die_area_um2,301299
sgw_top,excepted_endpoints,24
sgw_top,exceptions,10
sgw_top,hold_slack_ns,-0.265468
sgw_top,max_delays_ns,0.8
sgw_top,period_ns,1
sgw_top,power_mw,427.504
sgw_top,setup_slack_ns,-0.151921
sgw_top,synth_cells,21901
sgw_top,timed_endpoints,40848
sgw_top,wire_length_um,1.04658e+06
