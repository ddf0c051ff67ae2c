name,figure,value
dharana_qm,bench_dequeue_cycles_per_cell,13
dharana_qm,bench_enqueue_cycles_per_cell,13
dharana_qm,bench_enqueue_latency_cycles,8
dharana_qm,bench_pushout_cycles_per_slot,2
dharana_qm,bench_traffic_end_ns,1.26498e+06
dharana_qm,bench_traffic_start_ns,758995
dharana_qm,cell_area_um2,914074
dharana_qm,core_area_um2,6.92714e+06
dharana_qm,die_area_um2,6.9938e+06
dharana_qm,die_aspect,2
dharana_qm,excepted_endpoints,15756
dharana_qm,exceptions,8
dharana_qm,hold_slack_ns,0.104541
dharana_qm,logic_power_mw,38.3882
dharana_qm,max_delays_ns,10
dharana_qm,period_ns,10
dharana_qm,power_below_release_1_0_mw,165.369
dharana_qm,power_mw,165.369
dharana_qm,setup_slack_ns,0.629933
dharana_qm,synth_cells,65663
dharana_qm,timed_endpoints,63571
dharana_qm,wire_length_um,4.29874e+06
dharana_qm-eco,bench_dequeue_cycles_per_cell,13
dharana_qm-eco,bench_enqueue_cycles_per_cell,13
dharana_qm-eco,bench_enqueue_latency_cycles,8
dharana_qm-eco,bench_pushout_cycles_per_slot,2
dharana_qm-eco,bench_traffic_end_ns,1.26498e+06
dharana_qm-eco,bench_traffic_start_ns,758995
dharana_qm-eco,cell_area_um2,948924
dharana_qm-eco,core_area_um2,6.92714e+06
dharana_qm-eco,die_area_um2,6.9938e+06
dharana_qm-eco,die_aspect,2
dharana_qm-eco,excepted_endpoints,15756
dharana_qm-eco,exceptions,8
dharana_qm-eco,hold_slack_ns,0.103676
dharana_qm-eco,logic_power_mw,39.8717
dharana_qm-eco,max_delays_ns,10
dharana_qm-eco,period_ns,10
dharana_qm-eco,power_below_release_1_0_mw,166.853
dharana_qm-eco,power_mw,166.853
dharana_qm-eco,setup_slack_ns,0.141448
dharana_qm-eco,synth_cells,65663
dharana_qm-eco,timed_endpoints,63571
dharana_qm-eco,wire_length_um,4.38446e+06
