name,figure,value
avc_slice,bench_checks_per_cycle,2
avc_slice,bench_hit_latency_cycles,9
avc_slice,bench_shootdown_cycles,529
avc_slice,bench_workload_window_end_ns,7677.4
avc_slice,bench_workload_window_start_ns,2223.4
avc_slice,cell_area_um2,4463
avc_slice,core_area_um2,16185.9
avc_slice,die_area_um2,16434.1
avc_slice,excepted_endpoints,0
avc_slice,exceptions,2
avc_slice,hold_slack_ns,0.009488
avc_slice,period_ns,0.909
avc_slice,power_mw,25.7617
avc_slice,setup_slack_ns,0.028511
avc_slice,synth_cells,23783
avc_slice,timed_endpoints,23410
avc_slice,wire_length_um,247213
avc_slice-fix1,bench_checks_per_cycle,2
avc_slice-fix1,bench_hit_latency_cycles,9
avc_slice-fix1,bench_hold_restart_edges,45
avc_slice-fix1,bench_hold_restart_ns,40.044
avc_slice-fix1,bench_hold_stop_edges,45
avc_slice-fix1,bench_hold_stop_ns,40.832
avc_slice-fix1,bench_shootdown_cycles,529
avc_slice-fix1,bench_workload_window_end_ns,7677.4
avc_slice-fix1,bench_workload_window_start_ns,2223.4
avc_slice-fix1,cell_area_um2,4441.49
avc_slice-fix1,core_area_um2,16185.9
avc_slice-fix1,die_area_um2,16434.1
avc_slice-fix1,excepted_endpoints,0
avc_slice-fix1,exceptions,2
avc_slice-fix1,hold_slack_ns,0.006739
avc_slice-fix1,memory_model_power_mw,2.90622
avc_slice-fix1,period_ns,0.909
avc_slice-fix1,power_mw,18.8137
avc_slice-fix1,power_outside_memories_mw,3.90745
avc_slice-fix1,setup_slack_ns,0.028527
avc_slice-fix1,synth_cells,23238
avc_slice-fix1,timed_endpoints,23524
avc_slice-fix1,wire_length_um,251400
avc_slice-fix2,bench_checks_per_cycle,2
avc_slice-fix2,bench_hit_latency_cycles,9
avc_slice-fix2,bench_hold_restart_edges,45
avc_slice-fix2,bench_hold_restart_ns,40.041
avc_slice-fix2,bench_hold_stop_edges,45
avc_slice-fix2,bench_hold_stop_ns,40.832
avc_slice-fix2,bench_shootdown_cycles,529
avc_slice-fix2,bench_workload_window_end_ns,7677.4
avc_slice-fix2,bench_workload_window_start_ns,2223.4
avc_slice-fix2,cell_area_um2,4456.77
avc_slice-fix2,core_area_um2,16185.9
avc_slice-fix2,die_area_um2,16434.1
avc_slice-fix2,excepted_endpoints,0
avc_slice-fix2,exceptions,2
avc_slice-fix2,hold_slack_ns,0.00774
avc_slice-fix2,memory_model_power_mw,2.90596
avc_slice-fix2,period_ns,0.909
avc_slice-fix2,power_mw,18.711
avc_slice-fix2,power_outside_memories_mw,3.805
avc_slice-fix2,setup_slack_ns,0.022208
avc_slice-fix2,synth_cells,23419
avc_slice-fix2,timed_endpoints,23716
avc_slice-fix2,wire_length_um,256636
avc_slice-pwr1,bench_checks_per_cycle,2
avc_slice-pwr1,bench_hit_latency_cycles,9
avc_slice-pwr1,bench_hold_restart_edges,45
avc_slice-pwr1,bench_hold_restart_ns,40.043
avc_slice-pwr1,bench_hold_stop_edges,45
avc_slice-pwr1,bench_hold_stop_ns,40.832
avc_slice-pwr1,bench_shootdown_cycles,529
avc_slice-pwr1,bench_workload_window_end_ns,7677.4
avc_slice-pwr1,bench_workload_window_start_ns,2223.4
avc_slice-pwr1,cell_area_um2,4426.37
avc_slice-pwr1,core_area_um2,16185.9
avc_slice-pwr1,die_area_um2,16434.1
avc_slice-pwr1,excepted_endpoints,0
avc_slice-pwr1,exceptions,2
avc_slice-pwr1,hold_slack_ns,0.009315
avc_slice-pwr1,memory_model_power_mw,2.90377
avc_slice-pwr1,period_ns,0.909
avc_slice-pwr1,power_mw,18.7142
avc_slice-pwr1,power_outside_memories_mw,3.8104
avc_slice-pwr1,setup_slack_ns,0.026209
avc_slice-pwr1,synth_cells,23071
avc_slice-pwr1,timed_endpoints,23428
avc_slice-pwr1,wire_length_um,246236
avc_top,bench_checks_per_cycle,2
avc_top,bench_hit_latency_cycles,9
avc_top,bench_shootdown_cycles,529
avc_top,bench_workload_window_end_ns,7677.4
avc_top,bench_workload_window_start_ns,2223.4
avc_top,cell_area_um2,4260.77
avc_top,checks_per_ns,2.20022
avc_top,core_area_um2,36846.9
avc_top,die_area_um2,181939
avc_top,excepted_endpoints,7514
avc_top,exceptions,11
avc_top,hold_slack_ns,0.005657
avc_top,max_delays_ns,0.909
avc_top,period_ns,0.909
avc_top,power_mw,222.83
avc_top,setup_slack_ns,0.058049
avc_top,synth_cells,16364
avc_top,timed_endpoints,40032
avc_top,wire_length_um,734116
avc_top-eco1,bench_checks_per_cycle,2
avc_top-eco1,bench_hit_latency_cycles,9
avc_top-eco1,bench_hold_restart_edges,45
avc_top-eco1,bench_hold_restart_ns,40.043
avc_top-eco1,bench_hold_stop_edges,45
avc_top-eco1,bench_hold_stop_ns,40.832
avc_top-eco1,bench_shootdown_cycles,529
avc_top-eco1,bench_workload_window_end_ns,7677.4
avc_top-eco1,bench_workload_window_start_ns,2223.4
avc_top-eco1,cell_area_um2,4263.02
avc_top-eco1,checks_per_ns,2.20022
avc_top-eco1,core_area_um2,36846.9
avc_top-eco1,die_area_um2,181939
avc_top-eco1,excepted_endpoints,7520
avc_top-eco1,exceptions,11
avc_top-eco1,hold_slack_ns,0.006144
avc_top-eco1,max_delays_ns,0.909
avc_top-eco1,period_ns,0.909
avc_top-eco1,power_mw,222.832
avc_top-eco1,setup_slack_ns,0.037507
avc_top-eco1,synth_cells,16389
avc_top-eco1,timed_endpoints,40047
avc_top-eco1,wire_length_um,735163
avc_top-fix1,bench_checks_per_cycle,2
avc_top-fix1,bench_hit_latency_cycles,9
avc_top-fix1,bench_hold_restart_edges,45
avc_top-fix1,bench_hold_restart_ns,40.044
avc_top-fix1,bench_hold_stop_edges,45
avc_top-fix1,bench_hold_stop_ns,40.832
avc_top-fix1,bench_shootdown_cycles,529
avc_top-fix1,bench_workload_window_end_ns,7677.4
avc_top-fix1,bench_workload_window_start_ns,2223.4
avc_top-fix1,cell_area_um2,4273.75
avc_top-fix1,checks_per_ns,2.20022
avc_top-fix1,core_area_um2,36846.9
avc_top-fix1,die_area_um2,181939
avc_top-fix1,excepted_endpoints,7527
avc_top-fix1,exceptions,11
avc_top-fix1,hold_slack_ns,0.007278
avc_top-fix1,max_delays_ns,0.909
avc_top-fix1,period_ns,0.909
avc_top-fix1,power_mw,167.276
avc_top-fix1,setup_slack_ns,0.036772
avc_top-fix1,synth_cells,16507
avc_top-fix1,timed_endpoints,40082
avc_top-fix1,wire_length_um,738080
avc_top-fix2,bench_checks_per_cycle,2
avc_top-fix2,bench_hit_latency_cycles,9
avc_top-fix2,bench_hold_restart_edges,45
avc_top-fix2,bench_hold_restart_ns,40.041
avc_top-fix2,bench_hold_stop_edges,45
avc_top-fix2,bench_hold_stop_ns,40.832
avc_top-fix2,bench_shootdown_cycles,529
avc_top-fix2,bench_workload_window_end_ns,7677.4
avc_top-fix2,bench_workload_window_start_ns,2223.4
avc_top-fix2,cell_area_um2,4273.75
avc_top-fix2,checks_per_ns,2.20022
avc_top-fix2,core_area_um2,36846.9
avc_top-fix2,die_area_um2,181939
avc_top-fix2,excepted_endpoints,7527
avc_top-fix2,exceptions,11
avc_top-fix2,hold_slack_ns,0.007278
avc_top-fix2,max_delays_ns,0.909
avc_top-fix2,period_ns,0.909
avc_top-fix2,power_mw,166.455
avc_top-fix2,setup_slack_ns,0.036772
avc_top-fix2,synth_cells,16507
avc_top-fix2,timed_endpoints,40082
avc_top-fix2,wire_length_um,738080
avc_top-pwr1,bench_checks_per_cycle,2
avc_top-pwr1,bench_hit_latency_cycles,9
avc_top-pwr1,bench_hold_restart_edges,45
avc_top-pwr1,bench_hold_restart_ns,40.043
avc_top-pwr1,bench_hold_stop_edges,45
avc_top-pwr1,bench_hold_stop_ns,40.832
avc_top-pwr1,bench_shootdown_cycles,529
avc_top-pwr1,bench_workload_window_end_ns,7677.4
avc_top-pwr1,bench_workload_window_start_ns,2223.4
avc_top-pwr1,cell_area_um2,4263.02
avc_top-pwr1,checks_per_ns,2.20022
avc_top-pwr1,core_area_um2,36846.9
avc_top-pwr1,die_area_um2,181939
avc_top-pwr1,excepted_endpoints,7520
avc_top-pwr1,exceptions,11
avc_top-pwr1,hold_slack_ns,0.006144
avc_top-pwr1,max_delays_ns,0.909
avc_top-pwr1,period_ns,0.909
avc_top-pwr1,power_mw,166.454
avc_top-pwr1,setup_slack_ns,0.037507
avc_top-pwr1,synth_cells,16389
avc_top-pwr1,timed_endpoints,40047
avc_top-pwr1,wire_length_um,735163
