name,figure,value
dharana_qm,bench_dequeue_cycles_per_cell,13
dharana_qm,bench_enqueue_cycles_per_cell,13
dharana_qm,bench_enqueue_latency_cycles,8
dharana_qm,bench_pushout_cycles_per_slot,2
dharana_qm,bench_traffic_end_ns,1.26498e+06
dharana_qm,bench_traffic_start_ns,758995
dharana_qm,cell_area_um2,862491
dharana_qm,core_area_um2,6.92714e+06
dharana_qm,die_area_um2,6.9938e+06
dharana_qm,die_aspect,2
dharana_qm,excepted_endpoints,15752
dharana_qm,exceptions,8
dharana_qm,hold_slack_ns,0.09618
dharana_qm,max_delays_ns,10
dharana_qm,period_ns,10
dharana_qm,power_mw,184.238
dharana_qm,setup_slack_ns,0.480429
dharana_qm,synth_cells,60922
dharana_qm,timed_endpoints,63215
dharana_qm,wire_length_um,3.74488e+06
dharana_qm-eco,bench_dequeue_cycles_per_cell,13
dharana_qm-eco,bench_enqueue_cycles_per_cell,13
dharana_qm-eco,bench_enqueue_latency_cycles,8
dharana_qm-eco,bench_pushout_cycles_per_slot,2
dharana_qm-eco,bench_traffic_end_ns,1.26498e+06
dharana_qm-eco,bench_traffic_start_ns,758995
dharana_qm-eco,cell_area_um2,890060
dharana_qm-eco,core_area_um2,6.92714e+06
dharana_qm-eco,die_area_um2,6.9938e+06
dharana_qm-eco,die_aspect,2
dharana_qm-eco,excepted_endpoints,15752
dharana_qm-eco,exceptions,8
dharana_qm-eco,hold_slack_ns,0.099112
dharana_qm-eco,max_delays_ns,10
dharana_qm-eco,period_ns,10
dharana_qm-eco,power_mw,185.696
dharana_qm-eco,setup_slack_ns,0.295586
dharana_qm-eco,synth_cells,60922
dharana_qm-eco,timed_endpoints,63215
dharana_qm-eco,wire_length_um,3.8219e+06
