name,figure,value
irt_slice,bench_cycles,42824
irt_slice,bench_headers_per_kcycle,8000
irt_slice,bench_latency_cycles,6
irt_slice,cell_area_um2,2993.87
irt_slice,core_area_um2,11159.6
irt_slice,die_area_um2,11720.9
irt_slice,excepted_endpoints,0
irt_slice,exceptions,1
irt_slice,hold_slack_ns,0.018314
irt_slice,period_ns,1
irt_slice,power_mw,34.484
irt_slice,setup_slack_ns,0.019093
irt_slice,synth_cells,13976
irt_slice,timed_endpoints,16008
irt_slice,wire_length_um,154284
irt_slice_eco,bench_cycles,42824
irt_slice_eco,bench_headers_per_kcycle,8000
irt_slice_eco,bench_latency_cycles,6
irt_slice_eco,cell_area_um2,2995.37
irt_slice_eco,core_area_um2,11159.6
irt_slice_eco,die_area_um2,11720.9
irt_slice_eco,eco_changed_cells,24
irt_slice_eco,excepted_endpoints,0
irt_slice_eco,exceptions,1
irt_slice_eco,hold_slack_ns,0.013314
irt_slice_eco,period_ns,1
irt_slice_eco,power_mw,34.4841
irt_slice_eco,setup_slack_ns,0.019071
irt_slice_eco,synth_cells,13976
irt_slice_eco,timed_endpoints,16008
irt_slice_eco,wire_length_um,154284
irt_top,bench_cycles,42824
irt_top,bench_headers_per_kcycle,8000
irt_top,bench_latency_cycles,6
irt_top,cell_area_um2,5237.18
irt_top,core_area_um2,175066
irt_top,die_area_um2,175972
irt_top,excepted_endpoints,9908
irt_top,exceptions,19
irt_top,hold_slack_ns,0.021214
irt_top,max_delays_ns,1
irt_top,multicycles,3
irt_top,period_ns,1
irt_top,power_mw,285.04
irt_top,setup_slack_ns,0.00102
irt_top,synth_cells,8126
irt_top,timed_endpoints,20215
irt_top,wire_length_um,716180
