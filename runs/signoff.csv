name,figure,value
lfnst_slice,bench_latency_cycles,171
lfnst_slice,bench_strips_per_kcycle,27.778
lfnst_slice,cell_area_um2,12616.3
lfnst_slice,core_area_um2,28184.3
lfnst_slice,die_area_um2,29666.8
lfnst_slice,excepted_endpoints,0
lfnst_slice,exceptions,2
lfnst_slice,hold_slack_ns,0.011288
lfnst_slice,period_ns,1.122
lfnst_slice,power_mw,39.6892
lfnst_slice,setup_slack_ns,0.000229
lfnst_slice,synth_cells,91015
lfnst_slice,timed_endpoints,38468
lfnst_slice,wire_length_um,659029
lfnst_slice_eco,bench_latency_cycles,171
lfnst_slice_eco,bench_strips_per_kcycle,27.778
lfnst_slice_eco,cell_area_um2,12416.2
lfnst_slice_eco,core_area_um2,28184.3
lfnst_slice_eco,die_area_um2,29666.8
lfnst_slice_eco,excepted_endpoints,0
lfnst_slice_eco,exceptions,2
lfnst_slice_eco,hold_slack_ns,-0.006681
lfnst_slice_eco,period_ns,1.122
lfnst_slice_eco,power_mw,39.0259
lfnst_slice_eco,setup_slack_ns,-0.085263
lfnst_slice_eco,synth_cells,88129
lfnst_slice_eco,timed_endpoints,36616
lfnst_slice_eco,wire_length_um,637998
lfnst_top,bench_latency_cycles,171
lfnst_top,bench_strips_per_kcycle,27.778
lfnst_top,cell_area_um2,9501.95
lfnst_top,core_area_um2,175898
lfnst_top,die_area_um2,175898
lfnst_top,excepted_endpoints,348
lfnst_top,exceptions,8
lfnst_top,hold_slack_ns,0.010353
lfnst_top,max_delays_ns,1.122
lfnst_top,period_ns,1.122
lfnst_top,power_mw,176.18
lfnst_top,setup_slack_ns,0.005081
lfnst_top,synth_cells,40935
lfnst_top,timed_endpoints,58610
lfnst_top,wire_length_um,921838
lfnst_top_eco,bench_latency_cycles,171
lfnst_top_eco,bench_strips_per_kcycle,27.778
lfnst_top_eco,cell_area_um2,9511.06
lfnst_top_eco,core_area_um2,175898
lfnst_top_eco,die_area_um2,175898
lfnst_top_eco,excepted_endpoints,348
lfnst_top_eco,exceptions,8
lfnst_top_eco,hold_slack_ns,0.009991
lfnst_top_eco,max_delays_ns,1.122
lfnst_top_eco,period_ns,1.122
lfnst_top_eco,power_mw,176.297
lfnst_top_eco,setup_slack_ns,0.002795
lfnst_top_eco,synth_cells,40935
lfnst_top_eco,timed_endpoints,58610
lfnst_top_eco,wire_length_um,921995
