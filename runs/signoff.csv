name,figure,value
efi_slice,bench_frame_cycles,1024
efi_slice,bench_workload_end_ns,30840
efi_slice,bench_workload_start_ns,10786
efi_slice,cell_area_um2,14103.5
efi_slice,core_area_um2,51764.4
efi_slice,die_area_um2,52549.2
efi_slice,excepted_endpoints,0
efi_slice,exceptions,7
efi_slice,hold_slack_ns,0.0057
efi_slice,period_ns,0.714
efi_slice,power_mw,191.924
efi_slice,setup_slack_ns,0.006348
efi_slice,synth_cells,62204
efi_slice,timed_endpoints,94206
efi_slice,wire_length_um,577376
efi_slice_eco1,bench_frame_cycles,1024
efi_slice_eco1,bench_workload_end_ns,30840
efi_slice_eco1,bench_workload_start_ns,10786
efi_slice_eco1,cell_area_um2,14103.7
efi_slice_eco1,core_area_um2,51764.4
efi_slice_eco1,die_area_um2,52549.2
efi_slice_eco1,excepted_endpoints,0
efi_slice_eco1,exceptions,7
efi_slice_eco1,hold_slack_ns,0.0057
efi_slice_eco1,period_ns,0.714
efi_slice_eco1,power_mw,191.925
efi_slice_eco1,setup_slack_ns,0.006344
efi_slice_eco1,synth_cells,62744
efi_slice_eco1,timed_endpoints,94206
efi_slice_eco1,wire_length_um,577457
efi_slice_l2,bench_frame_cycles,512
efi_slice_l2,bench_workload_end_ns,20238
efi_slice_l2,bench_workload_start_ns,9804
efi_slice_l2,cell_area_um2,19789.5
efi_slice_l2,core_area_um2,59300.5
efi_slice_l2,die_area_um2,60140.2
efi_slice_l2,excepted_endpoints,0
efi_slice_l2,exceptions,7
efi_slice_l2,hold_slack_ns,0.009956
efi_slice_l2,period_ns,0.714
efi_slice_l2,power_mw,225.887
efi_slice_l2,setup_slack_ns,0.00748
efi_slice_l2,synth_cells,94606
efi_slice_l2,timed_endpoints,122838
efi_slice_l2,wire_length_um,719102
efi_slice_l2_power,bench_frame_cycles,512
efi_slice_l2_power,bench_workload_end_ns,20238
efi_slice_l2_power,bench_workload_start_ns,9804
efi_slice_l2_power,cell_area_um2,19600.5
efi_slice_l2_power,core_area_um2,59300.5
efi_slice_l2_power,die_area_um2,60140.2
efi_slice_l2_power,excepted_endpoints,0
efi_slice_l2_power,exceptions,7
efi_slice_l2_power,hold_slack_ns,0.012006
efi_slice_l2_power,period_ns,0.714
efi_slice_l2_power,power_mw,179.978
efi_slice_l2_power,setup_slack_ns,0.003736
efi_slice_l2_power,synth_cells,94278
efi_slice_l2_power,timed_endpoints,122886
efi_slice_l2_power,wire_length_um,700282
efi_slice_l2_spare,bench_frame_cycles,512
efi_slice_l2_spare,bench_workload_end_ns,20238
efi_slice_l2_spare,bench_workload_start_ns,9804
efi_slice_l2_spare,cell_area_um2,19942.5
efi_slice_l2_spare,core_area_um2,59300.5
efi_slice_l2_spare,die_area_um2,60140.2
efi_slice_l2_spare,excepted_endpoints,695
efi_slice_l2_spare,exceptions,11
efi_slice_l2_spare,hold_slack_ns,0.011202
efi_slice_l2_spare,max_delays_ns,7.39045
efi_slice_l2_spare,period_ns,0.714
efi_slice_l2_spare,power_mw,181.502
efi_slice_l2_spare,setup_slack_ns,0.015262
efi_slice_l2_spare,synth_cells,97104
efi_slice_l2_spare,timed_endpoints,124086
efi_slice_l2_spare,wire_length_um,728557
