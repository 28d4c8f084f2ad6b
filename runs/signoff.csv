name,figure,value
iwa,bench_workload_end_ns,3054.7
iwa,bench_workload_start_ns,1057.1
iwa,bench_write_interval_cycles,2
iwa,cell_area_um2,4714.27
iwa,core_area_um2,103477
iwa,die_area_um2,103749
iwa,excepted_endpoints,13704
iwa,exceptions,9
iwa,hold_slack_ns,0.007712
iwa,max_delays_ns,11
iwa,period_ns,1.111
iwa,power_mw,282.577
iwa,setup_slack_ns,0.048787
iwa,synth_cells,12101
iwa,timed_endpoints,28238
iwa,wire_length_um,538382
iwa-eco,bench_workload_end_ns,3054.7
iwa-eco,bench_workload_start_ns,1057.1
iwa-eco,bench_write_interval_cycles,2
iwa-eco,cell_area_um2,4727.96
iwa-eco,core_area_um2,103477
iwa-eco,die_area_um2,103749
iwa-eco,excepted_endpoints,13768
iwa-eco,exceptions,9
iwa-eco,hold_slack_ns,0.007873
iwa-eco,max_delays_ns,11
iwa-eco,period_ns,1.111
iwa-eco,power_mw,282.632
iwa-eco,setup_slack_ns,0.047742
iwa-eco,synth_cells,12127
iwa-eco,timed_endpoints,28298
iwa-eco,wire_length_um,541166
iwa-metal,bench_workload_end_ns,3054.7
iwa-metal,bench_workload_start_ns,1057.1
iwa-metal,bench_write_interval_cycles,2
iwa-metal,cell_area_um2,4727.96
iwa-metal,core_area_um2,103477
iwa-metal,die_area_um2,103749
iwa-metal,excepted_endpoints,13768
iwa-metal,exceptions,9
iwa-metal,hold_slack_ns,0.007874
iwa-metal,max_delays_ns,11
iwa-metal,period_ns,1.111
iwa-metal,power_mw,282.39
iwa-metal,setup_slack_ns,0.047112
iwa-metal,synth_cells,12124
iwa-metal,timed_endpoints,28300
iwa-metal,wire_length_um,541732
iwa_commit,bench_workload_end_ns,2280.3
iwa_commit,bench_workload_start_ns,7.2
iwa_commit,bench_write_interval_cycles,2
iwa_commit,cell_area_um2,8149.53
iwa_commit,core_area_um2,26435.8
iwa_commit,die_area_um2,26718.5
iwa_commit,excepted_endpoints,0
iwa_commit,exceptions,1
iwa_commit,hold_slack_ns,0.00595
iwa_commit,period_ns,1.111
iwa_commit,power_mw,165.979
iwa_commit,setup_slack_ns,0.054453
iwa_commit,synth_cells,32887
iwa_commit,timed_endpoints,73544
iwa_commit,wire_length_um,595492
iwa_slice,bench_workload_end_ns,3054.7
iwa_slice,bench_workload_start_ns,1057.1
iwa_slice,bench_write_interval_cycles,2
iwa_slice,cell_area_um2,3052.1
iwa_slice,core_area_um2,12738
iwa_slice,die_area_um2,12874.3
iwa_slice,excepted_endpoints,0
iwa_slice,exceptions,1
iwa_slice,hold_slack_ns,0.011146
iwa_slice,period_ns,1.111
iwa_slice,power_mw,24.1332
iwa_slice,setup_slack_ns,0.078373
iwa_slice,synth_cells,16277
iwa_slice,timed_endpoints,22941
iwa_slice,wire_length_um,127507
iwa_slice-eco,bench_workload_end_ns,3054.7
iwa_slice-eco,bench_workload_start_ns,1057.1
iwa_slice-eco,bench_write_interval_cycles,2
iwa_slice-eco,cell_area_um2,3057.06
iwa_slice-eco,core_area_um2,12738
iwa_slice-eco,die_area_um2,12874.3
iwa_slice-eco,excepted_endpoints,0
iwa_slice-eco,exceptions,1
iwa_slice-eco,hold_slack_ns,0.01108
iwa_slice-eco,period_ns,1.111
iwa_slice-eco,power_mw,24.1518
iwa_slice-eco,setup_slack_ns,0.078051
iwa_slice-eco,synth_cells,15535
iwa_slice-eco,timed_endpoints,22986
iwa_slice-eco,wire_length_um,127913
