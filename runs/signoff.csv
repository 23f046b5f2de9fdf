name,figure,value
mollymawk,bench_cycles_per_spectrum,1024
mollymawk,bench_workload_end_ns,2.06457e+06
mollymawk,bench_workload_start_ns,1.08153e+06
mollymawk,cell_area_um2,529988
mollymawk,core_area_um2,3.71005e+06
mollymawk,die_area_um2,3.7714e+06
mollymawk,excepted_endpoints,1026
mollymawk,exceptions,19
mollymawk,hold_slack_ns,0.054948
mollymawk,max_delays_ns,10
mollymawk,period_ns,10
mollymawk,power_mw,59.1198
mollymawk,setup_slack_ns,1.50713
mollymawk,synth_cells,29857
mollymawk,timed_endpoints,19135
mollymawk,wire_length_um,1.89179e+06
mollymawk_120,bench_cycles_per_spectrum,1024
mollymawk_120,bench_workload_end_ns,1.85068e+06
mollymawk_120,bench_workload_start_ns,1.03151e+06
mollymawk_120,cell_area_um2,538886
mollymawk_120,core_area_um2,3.71005e+06
mollymawk_120,die_area_um2,3.7714e+06
mollymawk_120,excepted_endpoints,1566
mollymawk_120,exceptions,19
mollymawk_120,hold_slack_ns,0.046532
mollymawk_120,max_delays_ns,8.333
mollymawk_120,period_ns,8.333
mollymawk_120,power_mw,69.2366
mollymawk_120,setup_slack_ns,0.237515
mollymawk_120,synth_cells,31702
mollymawk_120,timed_endpoints,19904
mollymawk_120,wire_length_um,1.97642e+06
mollymawk_compact,bench_cycles_per_spectrum,1024
mollymawk_compact,bench_workload_end_ns,2.06457e+06
mollymawk_compact,bench_workload_start_ns,1.08153e+06
mollymawk_compact,cell_area_um2,532211
mollymawk_compact,core_area_um2,2.9362e+06
mollymawk_compact,die_area_um2,2.99085e+06
mollymawk_compact,excepted_endpoints,1570
mollymawk_compact,exceptions,19
mollymawk_compact,hold_slack_ns,0.029199
mollymawk_compact,max_delays_ns,10
mollymawk_compact,period_ns,10
mollymawk_compact,power_mw,57.9457
mollymawk_compact,setup_slack_ns,1.65854
mollymawk_compact,synth_cells,30573
mollymawk_compact,timed_endpoints,19906
mollymawk_compact,wire_length_um,1.77581e+06
mollymawk_hold,bench_cycles_per_spectrum,1024
mollymawk_hold,bench_workload_end_ns,2.06457e+06
mollymawk_hold,bench_workload_start_ns,1.08153e+06
mollymawk_hold,cell_area_um2,529988
mollymawk_hold,core_area_um2,3.71005e+06
mollymawk_hold,die_area_um2,3.7714e+06
mollymawk_hold,excepted_endpoints,1030
mollymawk_hold,exceptions,19
mollymawk_hold,hold_slack_ns,0.055312
mollymawk_hold,max_delays_ns,10
mollymawk_hold,period_ns,10
mollymawk_hold,power_mw,59.1232
mollymawk_hold,setup_slack_ns,1.50682
mollymawk_hold,synth_cells,29962
mollymawk_hold,timed_endpoints,19170
mollymawk_hold,wire_length_um,1.89707e+06
mollymawk_respin,bench_cycles_per_spectrum,1024
mollymawk_respin,bench_workload_end_ns,2.06457e+06
mollymawk_respin,bench_workload_start_ns,1.08153e+06
mollymawk_respin,cell_area_um2,520423
mollymawk_respin,core_area_um2,3.71005e+06
mollymawk_respin,die_area_um2,3.7714e+06
mollymawk_respin,excepted_endpoints,1030
mollymawk_respin,exceptions,19
mollymawk_respin,hold_slack_ns,0.017247
mollymawk_respin,max_delays_ns,10
mollymawk_respin,period_ns,10
mollymawk_respin,power_mw,58.8195
mollymawk_respin,setup_slack_ns,1.4538
mollymawk_respin,synth_cells,29962
mollymawk_respin,timed_endpoints,19170
mollymawk_respin,wire_length_um,1.8617e+06
mollymawk_revc,bench_cycles_per_spectrum,1024
mollymawk_revc,bench_workload_end_ns,2.06457e+06
mollymawk_revc,bench_workload_start_ns,1.08153e+06
mollymawk_revc,cell_area_um2,520423
mollymawk_revc,core_area_um2,3.71005e+06
mollymawk_revc,die_area_um2,3.7714e+06
mollymawk_revc,excepted_endpoints,1030
mollymawk_revc,exceptions,19
mollymawk_revc,hold_slack_ns,0.017247
mollymawk_revc,max_delays_ns,10
mollymawk_revc,period_ns,10
mollymawk_revc,power_mw,58.8199
mollymawk_revc,setup_slack_ns,1.4538
mollymawk_revc,synth_cells,30057
mollymawk_revc,timed_endpoints,19170
mollymawk_revc,wire_length_um,1.86308e+06
mollymawk_revd,bench_cycles_per_spectrum,1024
mollymawk_revd,bench_workload_end_ns,2.06457e+06
mollymawk_revd,bench_workload_start_ns,1.08153e+06
mollymawk_revd,cell_area_um2,532998
mollymawk_revd,core_area_um2,3.71005e+06
mollymawk_revd,die_area_um2,3.7714e+06
mollymawk_revd,excepted_endpoints,1566
mollymawk_revd,exceptions,19
mollymawk_revd,hold_slack_ns,0.026851
mollymawk_revd,max_delays_ns,10
mollymawk_revd,period_ns,10
mollymawk_revd,power_mw,57.9307
mollymawk_revd,setup_slack_ns,1.61011
mollymawk_revd,synth_cells,30573
mollymawk_revd,timed_endpoints,19904
mollymawk_revd,wire_length_um,1.90351e+06
