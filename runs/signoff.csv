name,figure,value
lfnst_slice,bench_latency_cycles,171
lfnst_slice,bench_strips_per_kcycle,27.778
lfnst_slice,cell_area_um2,11991.3
lfnst_slice,core_area_um2,27795.9
lfnst_slice,die_area_um2,29268.4
lfnst_slice,excepted_endpoints,0
lfnst_slice,exceptions,2
lfnst_slice,hold_slack_ns,0.000922
lfnst_slice,period_ns,1.122
lfnst_slice,power_mw,38.3876
lfnst_slice,setup_slack_ns,-0.070714
lfnst_slice,synth_cells,84921
lfnst_slice,timed_endpoints,35888
lfnst_slice,wire_length_um,603403
