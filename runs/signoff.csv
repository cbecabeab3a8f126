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
demap,bench_latency_cycles,28
demap,bench_loop_cycles,21
demap,bench_res_per_cycle,2
demap,cell_area_um2,11165.8
demap,core_area_um2,168696
demap,die_area_um2,170482
demap,excepted_endpoints,1200
demap,exceptions,9
demap,hold_slack_ns,0.00546
demap,max_delays_ns,15.952
demap,period_ns,0.952
demap,power_mw,525.365
demap,setup_slack_ns,0.033898
demap,synth_cells,63699
demap,timed_endpoints,54596
demap,wire_length_um,666257
