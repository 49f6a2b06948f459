name,figure,value
kampar_mxu,bench_bf16_macs_per_cycle,64
kampar_mxu,bench_columns,4
kampar_mxu,bench_fp8_macs_per_cycle,128
kampar_mxu,bench_workload_end_ns,10966
kampar_mxu,bench_workload_start_ns,8
kampar_mxu,bf16_peak_fraction,1
kampar_mxu,cell_area_um2,1174.33
kampar_mxu,core_area_um2,59853.8
kampar_mxu,die_area_um2,65336
kampar_mxu,excepted_endpoints,0
kampar_mxu,exceptions,1
kampar_mxu,fp8_peak_fraction,1
kampar_mxu,hold_slack_ns,0.007803
kampar_mxu,logic_energy_nj,29.7212
kampar_mxu,period_ns,1
kampar_mxu,power_mw,197.265
kampar_mxu,setup_slack_ns,0.17235
kampar_mxu,synth_cells,6087
kampar_mxu,timed_endpoints,9988
kampar_mxu,wire_length_um,137376
kampar_mxu_eco1,bench_bf16_macs_per_cycle,64
kampar_mxu_eco1,bench_columns,4
kampar_mxu_eco1,bench_fp8_macs_per_cycle,128
kampar_mxu_eco1,bench_workload_end_ns,12194.2
kampar_mxu_eco1,bench_workload_start_ns,8.9
kampar_mxu_eco1,bf16_peak_fraction,1
kampar_mxu_eco1,cell_area_um2,1479.71
kampar_mxu_eco1,core_area_um2,66839.1
kampar_mxu_eco1,die_area_um2,69202
kampar_mxu_eco1,excepted_endpoints,0
kampar_mxu_eco1,exceptions,1
kampar_mxu_eco1,fp8_peak_fraction,1
kampar_mxu_eco1,hold_slack_ns,0.00778
kampar_mxu_eco1,period_ns,1.111
kampar_mxu_eco1,power_mw,186.313
kampar_mxu_eco1,setup_slack_ns,0.131099
kampar_mxu_eco1,synth_cells,6280
kampar_mxu_eco1,timed_endpoints,9430
kampar_mxu_eco1,wire_length_um,142420
kampar_mxu_eco2,bench_bf16_macs_per_cycle,64
kampar_mxu_eco2,bench_columns,4
kampar_mxu_eco2,bench_fp8_macs_per_cycle,128
kampar_mxu_eco2,bench_workload_end_ns,10966
kampar_mxu_eco2,bench_workload_start_ns,8
kampar_mxu_eco2,bf16_peak_fraction,1
kampar_mxu_eco2,cell_area_um2,1557.77
kampar_mxu_eco2,core_area_um2,66839.1
kampar_mxu_eco2,die_area_um2,69202
kampar_mxu_eco2,excepted_endpoints,0
kampar_mxu_eco2,exceptions,1
kampar_mxu_eco2,fp8_peak_fraction,1
kampar_mxu_eco2,hold_slack_ns,0.007838
kampar_mxu_eco2,logic_energy_nj,34.0891
kampar_mxu_eco2,period_ns,1
kampar_mxu_eco2,power_mw,197.657
kampar_mxu_eco2,setup_slack_ns,0.110773
kampar_mxu_eco2,synth_cells,6087
kampar_mxu_eco2,timed_endpoints,9988
kampar_mxu_eco2,wire_length_um,143885
kampar_mxu_r256,bench_bf16_macs_per_cycle,64
kampar_mxu_r256,bench_columns,4
kampar_mxu_r256,bench_fp8_macs_per_cycle,128
kampar_mxu_r256,bench_workload_end_ns,11990
kampar_mxu_r256,bench_workload_start_ns,8
kampar_mxu_r256,bf16_peak_fraction,1
kampar_mxu_r256,cell_area_um2,1182.5
kampar_mxu_r256,core_area_um2,63979.7
kampar_mxu_r256,die_area_um2,69743
kampar_mxu_r256,excepted_endpoints,0
kampar_mxu_r256,exceptions,1
kampar_mxu_r256,fp8_peak_fraction,1
kampar_mxu_r256,hold_slack_ns,0.009012
kampar_mxu_r256,logic_energy_nj,34.0482
kampar_mxu_r256,period_ns,1
kampar_mxu_r256,power_mw,264.092
kampar_mxu_r256,setup_slack_ns,0.122937
kampar_mxu_r256,synth_cells,6181
kampar_mxu_r256,timed_endpoints,10064
kampar_mxu_r256,wire_length_um,141271
mxu_partition,bench_bf16_macs_per_cycle,64
mxu_partition,bench_columns,4
mxu_partition,bench_fp8_macs_per_cycle,128
mxu_partition,bench_workload_end_ns,10966
mxu_partition,bench_workload_start_ns,8
mxu_partition,cell_area_um2,3709.37
mxu_partition,core_area_um2,10573.9
mxu_partition,die_area_um2,11291.8
mxu_partition,excepted_endpoints,0
mxu_partition,exceptions,1
mxu_partition,hold_slack_ns,0.009218
mxu_partition,logic_energy_nj,121.698
mxu_partition,period_ns,1
mxu_partition,power_mw,41.7194
mxu_partition,setup_slack_ns,0.118366
mxu_partition,synth_cells,26005
mxu_partition,timed_endpoints,18494
mxu_partition,wire_length_um,142740
mxu_partition_r256,bench_bf16_macs_per_cycle,64
mxu_partition_r256,bench_columns,4
mxu_partition_r256,bench_fp8_macs_per_cycle,128
mxu_partition_r256,bench_workload_end_ns,11990
mxu_partition_r256,bench_workload_start_ns,8
mxu_partition_r256,cell_area_um2,3787.02
mxu_partition_r256,core_area_um2,10977.2
mxu_partition_r256,die_area_um2,12332.1
mxu_partition_r256,excepted_endpoints,0
mxu_partition_r256,exceptions,1
mxu_partition_r256,hold_slack_ns,0.008471
mxu_partition_r256,logic_energy_nj,128.856
mxu_partition_r256,period_ns,1
mxu_partition_r256,power_mw,58.3928
mxu_partition_r256,setup_slack_ns,0.124994
mxu_partition_r256,synth_cells,26414
mxu_partition_r256,timed_endpoints,18862
mxu_partition_r256,wire_length_um,150717
