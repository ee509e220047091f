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
lfnst_slice,setup_slack_ns,0.00051
lfnst_slice,synth_cells,91015
lfnst_slice,timed_endpoints,38468
lfnst_slice,wire_length_um,659032
