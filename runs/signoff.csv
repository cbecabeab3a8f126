name,figure,value
antenna,bench_latency_cycles,28
antenna,bench_loop_cycles,21
antenna,bench_res_per_cycle,2
antenna,cell_area_um2,5443.55
antenna,core_area_um2,29779.6
antenna,die_area_um2,30529.8
antenna,excepted_endpoints,0
antenna,exceptions,1
antenna,hold_slack_ns,0.010099
antenna,period_ns,0.952
antenna,power_mw,115.068
antenna,setup_slack_ns,0.021214
antenna,synth_cells,31568
antenna,timed_endpoints,31254
antenna,wire_length_um,376591
