name,figure,value
gdec,bench_cycles,8603
gdec,bench_k4_symbols_per_kcycle,8000
gdec,bench_k6_symbols_per_kcycle,11771
gdec,bench_rready_low_cycles,0
gdec,bench_sparse_symbols_per_kcycle,4003
gdec,bench_symbols_per_kcycle,11987
gdec,bench_symbols_per_kcycle_latency_150,11987
gdec,bench_symbols_per_kcycle_latency_200,11987
gdec,bench_symbols_per_kcycle_latency_300,11969
gdec,cell_area_um2,8873.55
gdec,core_area_um2,99457.5
gdec,die_area_um2,102206
gdec,excepted_endpoints,2616
gdec,exceptions,16
gdec,hold_slack_ns,0.007445
gdec,max_delays_ns,0.8333
gdec,period_ns,0.8333
gdec,power_mw,632.678
gdec,setup_slack_ns,0.093624
gdec,synth_cells,47519
gdec,timed_endpoints,56251
gdec,wire_length_um,425818
gdec4,bench_cycles,6473
gdec4,bench_first_vertex_latency_k4,65
gdec4,bench_first_vertex_latency_k6,67
gdec4,bench_first_vertex_latency_k8,69
gdec4,bench_irq_clear_set_same_cycle,8
gdec4,bench_k4_symbols_per_kcycle,8000
gdec4,bench_k6_symbols_per_kcycle,12000
gdec4,bench_rready_low_cycles,0
gdec4,bench_sparse_symbols_per_kcycle,4657
gdec4,bench_symbols_per_kcycle,15994
gdec4,bench_symbols_per_kcycle_latency_150,15994
gdec4,bench_symbols_per_kcycle_latency_200,15988
gdec4,bench_symbols_per_kcycle_latency_300,13390
gdec4,cell_area_um2,7163.81
gdec4,core_area_um2,105671
gdec4,die_area_um2,108500
gdec4,excepted_endpoints,2648
gdec4,exceptions,16
gdec4,hold_slack_ns,0.006102
gdec4,max_delays_ns,0.8333
gdec4,period_ns,0.8333
gdec4,power_mw,733.404
gdec4,setup_slack_ns,0.065627
gdec4,synth_cells,25589
gdec4,timed_endpoints,56481
gdec4,wire_length_um,387209
gdec4_slice,bench_cycles,6473
gdec4_slice,bench_first_vertex_latency_k4,65
gdec4_slice,bench_first_vertex_latency_k6,67
gdec4_slice,bench_first_vertex_latency_k8,69
gdec4_slice,bench_irq_clear_set_same_cycle,8
gdec4_slice,bench_k4_symbols_per_kcycle,8000
gdec4_slice,bench_k6_symbols_per_kcycle,12000
gdec4_slice,bench_rready_low_cycles,0
gdec4_slice,bench_sparse_symbols_per_kcycle,4657
gdec4_slice,bench_symbols_per_kcycle,15994
gdec4_slice,bench_symbols_per_kcycle_latency_150,15994
gdec4_slice,bench_symbols_per_kcycle_latency_200,15988
gdec4_slice,bench_symbols_per_kcycle_latency_300,13390
gdec4_slice,cell_area_um2,11917.4
gdec4_slice,core_area_um2,22019.8
gdec4_slice,die_area_um2,22665.5
gdec4_slice,excepted_endpoints,0
gdec4_slice,exceptions,2
gdec4_slice,hold_slack_ns,0.005661
gdec4_slice,period_ns,0.8333
gdec4_slice,power_mw,179.644
gdec4_slice,setup_slack_ns,0.026047
gdec4_slice,synth_cells,62372
gdec4_slice,timed_endpoints,75350
gdec4_slice,wire_length_um,403223
gdec_eco1,bench_cycles,8693
gdec_eco1,bench_irq_clear_set_same_cycle,6
gdec_eco1,bench_k4_symbols_per_kcycle,8000
gdec_eco1,bench_k6_symbols_per_kcycle,11771
gdec_eco1,bench_rready_low_cycles,0
gdec_eco1,bench_sparse_symbols_per_kcycle,4003
gdec_eco1,bench_symbols_per_kcycle,11987
gdec_eco1,bench_symbols_per_kcycle_latency_150,11987
gdec_eco1,bench_symbols_per_kcycle_latency_200,11987
gdec_eco1,bench_symbols_per_kcycle_latency_300,11969
gdec_eco1,cell_area_um2,8892.49
gdec_eco1,core_area_um2,99457.5
gdec_eco1,die_area_um2,102206
gdec_eco1,excepted_endpoints,2616
gdec_eco1,exceptions,16
gdec_eco1,hold_slack_ns,0.007444
gdec_eco1,max_delays_ns,0.8333
gdec_eco1,period_ns,0.8333
gdec_eco1,power_mw,632.645
gdec_eco1,setup_slack_ns,0.093605
gdec_eco1,synth_cells,47531
gdec_eco1,timed_endpoints,56321
gdec_eco1,wire_length_um,429101
gdec_slice,bench_cycles,8603
gdec_slice,bench_k4_symbols_per_kcycle,8000
gdec_slice,bench_k6_symbols_per_kcycle,11771
gdec_slice,bench_rready_low_cycles,0
gdec_slice,bench_sparse_symbols_per_kcycle,4003
gdec_slice,bench_symbols_per_kcycle,11987
gdec_slice,bench_symbols_per_kcycle_latency_150,11987
gdec_slice,bench_symbols_per_kcycle_latency_200,11987
gdec_slice,bench_symbols_per_kcycle_latency_300,11969
gdec_slice,cell_area_um2,10921.3
gdec_slice,core_area_um2,19530.2
gdec_slice,die_area_um2,20138.6
gdec_slice,excepted_endpoints,0
gdec_slice,exceptions,2
gdec_slice,hold_slack_ns,0.005935
gdec_slice,period_ns,0.8333
gdec_slice,power_mw,150.494
gdec_slice,setup_slack_ns,0.025255
gdec_slice,synth_cells,63464
gdec_slice,timed_endpoints,61896
gdec_slice,wire_length_um,329633
