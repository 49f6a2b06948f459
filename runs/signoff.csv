name,figure,value
mxu_partition,bench_bf16_macs_per_cycle,64
mxu_partition,bench_columns,4
mxu_partition,bench_fp8_macs_per_cycle,128
mxu_partition,bench_workload_end_ns,12194.2
mxu_partition,bench_workload_start_ns,8.9
mxu_partition,cell_area_um2,3822.95
mxu_partition,core_area_um2,10573.9
mxu_partition,die_area_um2,11291.8
mxu_partition,excepted_endpoints,0
mxu_partition,exceptions,1
mxu_partition,hold_slack_ns,0.006243
mxu_partition,period_ns,1.111
mxu_partition,power_mw,39.5347
mxu_partition,setup_slack_ns,0.175624
mxu_partition,synth_cells,25663
mxu_partition,timed_endpoints,19134
mxu_partition,wire_length_um,143603
