name,figure,value
arn_slice,bench_cycles,5298
arn_slice,bench_norm_latency_cycles,28
arn_slice,bench_row_interval_cycles,128
arn_slice,bench_stat_latency_cycles,23
arn_slice,cell_area_um2,6977.58
arn_slice,core_area_um2,24099.6
arn_slice,die_area_um2,24450.3
arn_slice,excepted_endpoints,0
arn_slice,exceptions,3
arn_slice,hold_slack_ns,0.00505
arn_slice,period_ns,1
arn_slice,power_mw,48.2292
arn_slice,setup_slack_ns,0.005729
arn_slice,synth_cells,46505
arn_slice,timed_endpoints,19643
arn_slice,wire_length_um,353384
leoben_arn,bench_cycles,5298
leoben_arn,bench_norm_latency_cycles,28
leoben_arn,bench_row_interval_cycles,128
leoben_arn,bench_stat_latency_cycles,23
leoben_arn,cell_area_um2,12268.8
leoben_arn,core_area_um2,181637
leoben_arn,die_area_um2,182618
leoben_arn,excepted_endpoints,0
leoben_arn,exceptions,3
leoben_arn,hold_slack_ns,0.010125
leoben_arn,period_ns,1
leoben_arn,power_mw,249.787
leoben_arn,setup_slack_ns,0.005219
leoben_arn,synth_cells,56808
leoben_arn,timed_endpoints,87830
leoben_arn,wire_length_um,1.10544e+06
