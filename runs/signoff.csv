name,figure,value
antenna,bench_latency_cycles,28
antenna,bench_loop_cycles,21
antenna,bench_res_per_cycle,2
antenna,cell_area_um2,5465.12
antenna,core_area_um2,29779.6
antenna,die_area_um2,30529.8
antenna,excepted_endpoints,0
antenna,exceptions,1
antenna,hold_slack_ns,0.007014
antenna,period_ns,0.952
antenna,power_mw,80.89
antenna,setup_slack_ns,0.023024
antenna,synth_cells,31044
antenna,timed_endpoints,31280
antenna,wire_length_um,393626
demap,bench_latency_cycles,28
demap,bench_loop_cycles,21
demap,bench_res_per_cycle,2
demap,cell_area_um2,11366.1
demap,core_area_um2,168696
demap,die_area_um2,170482
demap,excepted_endpoints,1200
demap,exceptions,9
demap,hold_slack_ns,0.012109
demap,max_delays_ns,15.952
demap,period_ns,0.952
demap,power_mw,377.999
demap,setup_slack_ns,0.029195
demap,synth_cells,62535
demap,timed_endpoints,54620
demap,wire_length_um,676411
demap-eco1,bench_latency_cycles,28
demap-eco1,bench_loop_cycles,21
demap-eco1,bench_res_per_cycle,2
demap-eco1,cell_area_um2,11311.7
demap-eco1,core_area_um2,168696
demap-eco1,die_area_um2,170482
demap-eco1,excepted_endpoints,1200
demap-eco1,exceptions,9
demap-eco1,hold_slack_ns,0.012914
demap-eco1,max_delays_ns,15.952
demap-eco1,period_ns,0.952
demap-eco1,power_mw,526.509
demap-eco1,setup_slack_ns,0.018479
demap-eco1,synth_cells,62954
demap-eco1,timed_endpoints,54612
demap-eco1,wire_length_um,676071
