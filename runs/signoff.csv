name,figure,value
dharana_qm,bench_dequeue_cycles_per_cell,13
dharana_qm,bench_enqueue_cycles_per_cell,13
dharana_qm,bench_enqueue_latency_cycles,8
dharana_qm,bench_pushout_cycles_per_slot,2
dharana_qm,bench_traffic_end_ns,1.3016e+06
dharana_qm,bench_traffic_start_ns,780574
dharana_qm,cell_area_um2,1.07806e+06
dharana_qm,core_area_um2,6.92714e+06
dharana_qm,die_area_um2,6.9938e+06
dharana_qm,die_aspect,2
dharana_qm,excepted_endpoints,16006
dharana_qm,exceptions,8
dharana_qm,hold_slack_ns,0.097125
dharana_qm,logic_power_mw,46.6763
dharana_qm,max_delays_ns,19
dharana_qm,period_ns,9
dharana_qm,power_mw,180.403
dharana_qm,setup_slack_ns,0.412377
dharana_qm,speed_grade_period_ns,9
dharana_qm,synth_cells,89049
dharana_qm,timed_endpoints,64723
dharana_qm,wire_length_um,4.88848e+06
dharana_qm-eco,bench_dequeue_cycles_per_cell,13
dharana_qm-eco,bench_enqueue_cycles_per_cell,13
dharana_qm-eco,bench_enqueue_latency_cycles,8
dharana_qm-eco,bench_pushout_cycles_per_slot,2
dharana_qm-eco,bench_traffic_end_ns,1.3016e+06
dharana_qm-eco,bench_traffic_start_ns,780574
dharana_qm-eco,cell_area_um2,1.13974e+06
dharana_qm-eco,core_area_um2,6.92714e+06
dharana_qm-eco,die_area_um2,6.9938e+06
dharana_qm-eco,die_aspect,2
dharana_qm-eco,excepted_endpoints,16006
dharana_qm-eco,exceptions,8
dharana_qm-eco,hold_slack_ns,0.101504
dharana_qm-eco,logic_power_mw,48.5348
dharana_qm-eco,max_delays_ns,19
dharana_qm-eco,period_ns,9
dharana_qm-eco,power_mw,182.262
dharana_qm-eco,setup_slack_ns,0.108117
dharana_qm-eco,speed_grade_period_ns,9
dharana_qm-eco,synth_cells,89049
dharana_qm-eco,timed_endpoints,64723
dharana_qm-eco,wire_length_um,5.09658e+06
dharana_qm-metal,bench_dequeue_cycles_per_cell,13
dharana_qm-metal,bench_enqueue_cycles_per_cell,13
dharana_qm-metal,bench_enqueue_latency_cycles,8
dharana_qm-metal,bench_pushout_cycles_per_slot,2
dharana_qm-metal,bench_traffic_end_ns,1.26498e+06
dharana_qm-metal,bench_traffic_start_ns,758995
dharana_qm-metal,cell_area_um2,956027
dharana_qm-metal,core_area_um2,6.92714e+06
dharana_qm-metal,die_area_um2,6.9938e+06
dharana_qm-metal,die_aspect,2
dharana_qm-metal,excepted_endpoints,15752
dharana_qm-metal,exceptions,8
dharana_qm-metal,hold_slack_ns,0.147823
dharana_qm-metal,logic_power_mw,42.5122
dharana_qm-metal,max_delays_ns,10
dharana_qm-metal,period_ns,10
dharana_qm-metal,power_below_release_1_0_mw,169.5
dharana_qm-metal,power_mw,169.5
dharana_qm-metal,setup_slack_ns,0.059719
dharana_qm-metal,synth_cells,65264
dharana_qm-metal,timed_endpoints,63569
dharana_qm-metal,wire_length_um,4.30914e+06
