name,figure,value
yaqui_bpe,bench_cmacs_per_cycle,3
yaqui_bpe,bench_matmul_cycles,31
yaqui_bpe,cell_area_um2,7027.78
yaqui_bpe,core_area_um2,17375.1
yaqui_bpe,die_area_um2,17951.7
yaqui_bpe,excepted_endpoints,1397
yaqui_bpe,exceptions,13
yaqui_bpe,hold_slack_ns,0.005926
yaqui_bpe,max_delays_ns,1
yaqui_bpe,period_ns,1.01725
yaqui_bpe,power_mw,75.2455
yaqui_bpe,setup_slack_ns,0.022295
yaqui_bpe,synth_cells,39633
yaqui_bpe,timed_endpoints,67561
yaqui_bpe,wire_length_um,312015
yaqui_bpe_dft,bench_cmacs_per_cycle,3
yaqui_bpe_dft,bench_matmul_cycles,31
yaqui_bpe_dft,cell_area_um2,7135.57
yaqui_bpe_dft,core_area_um2,17375.1
yaqui_bpe_dft,die_area_um2,17951.7
yaqui_bpe_dft,excepted_endpoints,1385
yaqui_bpe_dft,exceptions,15
yaqui_bpe_dft,hold_slack_ns,0.004932
yaqui_bpe_dft,max_delays_ns,1
yaqui_bpe_dft,period_ns,1.01725
yaqui_bpe_dft,power_mw,72.1918
yaqui_bpe_dft,setup_slack_ns,0.015157
yaqui_bpe_dft,synth_cells,41511
yaqui_bpe_dft,timed_endpoints,68476
yaqui_bpe_dft,wire_length_um,339402
yaqui_bpe_dft_workload,bench_cmacs_per_cycle,3
yaqui_bpe_dft_workload,bench_matmul_cycles,31
yaqui_bpe_dft_workload,cell_area_um2,7135.57
yaqui_bpe_dft_workload,core_area_um2,17375.1
yaqui_bpe_dft_workload,die_area_um2,17951.7
yaqui_bpe_dft_workload,excepted_endpoints,1385
yaqui_bpe_dft_workload,exceptions,15
yaqui_bpe_dft_workload,hold_slack_ns,0.004932
yaqui_bpe_dft_workload,max_delays_ns,1
yaqui_bpe_dft_workload,period_ns,1.01725
yaqui_bpe_dft_workload,power_mw,36.2078
yaqui_bpe_dft_workload,setup_slack_ns,0.015157
yaqui_bpe_dft_workload,synth_cells,41511
yaqui_bpe_dft_workload,timed_endpoints,68476
yaqui_bpe_dft_workload,wire_length_um,339402
yaqui_bpe_eco1,bench_cmacs_per_cycle,3
yaqui_bpe_eco1,bench_matmul_cycles,31
yaqui_bpe_eco1,cell_area_um2,7153.84
yaqui_bpe_eco1,core_area_um2,17375.1
yaqui_bpe_eco1,die_area_um2,17951.7
yaqui_bpe_eco1,excepted_endpoints,1397
yaqui_bpe_eco1,exceptions,13
yaqui_bpe_eco1,hold_slack_ns,0.005926
yaqui_bpe_eco1,max_delays_ns,1
yaqui_bpe_eco1,period_ns,1.01725
yaqui_bpe_eco1,power_mw,75.548
yaqui_bpe_eco1,setup_slack_ns,0.033973
yaqui_bpe_eco1,synth_cells,40486
yaqui_bpe_eco1,timed_endpoints,67625
yaqui_bpe_eco1,wire_length_um,326136
yaqui_bpe_eco2,bench_cmacs_per_cycle,3
yaqui_bpe_eco2,bench_matmul_cycles,31
yaqui_bpe_eco2,cell_area_um2,7051.73
yaqui_bpe_eco2,core_area_um2,17375.1
yaqui_bpe_eco2,die_area_um2,17951.7
yaqui_bpe_eco2,excepted_endpoints,1397
yaqui_bpe_eco2,exceptions,13
yaqui_bpe_eco2,hold_slack_ns,0.002501
yaqui_bpe_eco2,max_delays_ns,1
yaqui_bpe_eco2,period_ns,1.01725
yaqui_bpe_eco2,power_mw,71.6639
yaqui_bpe_eco2,setup_slack_ns,0.035161
yaqui_bpe_eco2,synth_cells,40266
yaqui_bpe_eco2,timed_endpoints,67869
yaqui_bpe_eco2,wire_length_um,320893
yaqui_bpe_eco2_workload,bench_cmacs_per_cycle,3
yaqui_bpe_eco2_workload,bench_matmul_cycles,31
yaqui_bpe_eco2_workload,cell_area_um2,7051.73
yaqui_bpe_eco2_workload,core_area_um2,17375.1
yaqui_bpe_eco2_workload,die_area_um2,17951.7
yaqui_bpe_eco2_workload,excepted_endpoints,1397
yaqui_bpe_eco2_workload,exceptions,13
yaqui_bpe_eco2_workload,hold_slack_ns,0.002501
yaqui_bpe_eco2_workload,max_delays_ns,1
yaqui_bpe_eco2_workload,period_ns,1.01725
yaqui_bpe_eco2_workload,power_mw,35.9402
yaqui_bpe_eco2_workload,setup_slack_ns,0.035161
yaqui_bpe_eco2_workload,synth_cells,40266
yaqui_bpe_eco2_workload,timed_endpoints,67869
yaqui_bpe_eco2_workload,wire_length_um,320893
yaqui_bpe_fast,bench_cmacs_per_cycle,3
yaqui_bpe_fast,bench_matmul_cycles,31
yaqui_bpe_fast,cell_area_um2,7109.14
yaqui_bpe_fast,core_area_um2,17375.1
yaqui_bpe_fast,die_area_um2,17951.7
yaqui_bpe_fast,excepted_endpoints,1397
yaqui_bpe_fast,exceptions,13
yaqui_bpe_fast,hold_slack_ns,0.007188
yaqui_bpe_fast,max_delays_ns,1
yaqui_bpe_fast,period_ns,0.90422
yaqui_bpe_fast,power_mw,82.5835
yaqui_bpe_fast,setup_slack_ns,0.021205
yaqui_bpe_fast,synth_cells,41698
yaqui_bpe_fast,timed_endpoints,67689
yaqui_bpe_fast,wire_length_um,312845
yaqui_bpe_lp,bench_cmacs_per_cycle,3
yaqui_bpe_lp,bench_matmul_cycles,31
yaqui_bpe_lp,cell_area_um2,6960.11
yaqui_bpe_lp,core_area_um2,17375.1
yaqui_bpe_lp,die_area_um2,17951.7
yaqui_bpe_lp,excepted_endpoints,1397
yaqui_bpe_lp,exceptions,13
yaqui_bpe_lp,hold_slack_ns,0.00469
yaqui_bpe_lp,max_delays_ns,1
yaqui_bpe_lp,period_ns,1.01725
yaqui_bpe_lp,power_mw,71.5032
yaqui_bpe_lp,setup_slack_ns,0.018695
yaqui_bpe_lp,synth_cells,40150
yaqui_bpe_lp,timed_endpoints,67737
yaqui_bpe_lp,wire_length_um,314672
yaqui_bpe_lp_workload,bench_cmacs_per_cycle,3
yaqui_bpe_lp_workload,bench_matmul_cycles,31
yaqui_bpe_lp_workload,cell_area_um2,6960.11
yaqui_bpe_lp_workload,core_area_um2,17375.1
yaqui_bpe_lp_workload,die_area_um2,17951.7
yaqui_bpe_lp_workload,excepted_endpoints,1397
yaqui_bpe_lp_workload,exceptions,13
yaqui_bpe_lp_workload,hold_slack_ns,0.00469
yaqui_bpe_lp_workload,max_delays_ns,1
yaqui_bpe_lp_workload,period_ns,1.01725
yaqui_bpe_lp_workload,power_mw,35.9024
yaqui_bpe_lp_workload,setup_slack_ns,0.018695
yaqui_bpe_lp_workload,synth_cells,40150
yaqui_bpe_lp_workload,timed_endpoints,67737
yaqui_bpe_lp_workload,wire_length_um,314672
yaqui_bpe_lps,bench_cmacs_per_cycle,3
yaqui_bpe_lps,bench_matmul_cycles,31
yaqui_bpe_lps,cell_area_um2,7051.73
yaqui_bpe_lps,core_area_um2,17375.1
yaqui_bpe_lps,die_area_um2,17951.7
yaqui_bpe_lps,excepted_endpoints,1397
yaqui_bpe_lps,exceptions,13
yaqui_bpe_lps,hold_slack_ns,0.002591
yaqui_bpe_lps,max_delays_ns,1
yaqui_bpe_lps,period_ns,1.01725
yaqui_bpe_lps,power_mw,71.6617
yaqui_bpe_lps,setup_slack_ns,0.035161
yaqui_bpe_lps,synth_cells,40150
yaqui_bpe_lps,timed_endpoints,67869
yaqui_bpe_lps,wire_length_um,320199
yaqui_bpe_lps_workload,bench_cmacs_per_cycle,3
yaqui_bpe_lps_workload,bench_matmul_cycles,31
yaqui_bpe_lps_workload,cell_area_um2,7051.73
yaqui_bpe_lps_workload,core_area_um2,17375.1
yaqui_bpe_lps_workload,die_area_um2,17951.7
yaqui_bpe_lps_workload,excepted_endpoints,1397
yaqui_bpe_lps_workload,exceptions,13
yaqui_bpe_lps_workload,hold_slack_ns,0.002591
yaqui_bpe_lps_workload,max_delays_ns,1
yaqui_bpe_lps_workload,period_ns,1.01725
yaqui_bpe_lps_workload,power_mw,35.9393
yaqui_bpe_lps_workload,setup_slack_ns,0.035161
yaqui_bpe_lps_workload,synth_cells,40150
yaqui_bpe_lps_workload,timed_endpoints,67869
yaqui_bpe_lps_workload,wire_length_um,320199
