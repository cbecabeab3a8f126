name,figure,value
antenna,bench_latency_cycles,28
antenna,bench_loop_cycles,21
antenna,bench_res_per_cycle,2
antenna,cell_area_um2,5588.62
antenna,core_area_um2,29779.6
antenna,die_area_um2,30529.8
antenna,excepted_endpoints,0
antenna,exceptions,1
antenna,hold_slack_ns,0.005991
antenna,period_ns,0.952
antenna,power_mw,81.2939
antenna,setup_slack_ns,0.034507
antenna,synth_cells,31267
antenna,timed_endpoints,31352
antenna,wire_length_um,400933
antenna_1g2,bench_latency_cycles,28
antenna_1g2,bench_loop_cycles,23
antenna_1g2,bench_res_per_cycle,2
antenna_1g2,cell_area_um2,6073.87
antenna_1g2,core_area_um2,30535.4
antenna_1g2,die_area_um2,31295
antenna_1g2,excepted_endpoints,0
antenna_1g2,exceptions,1
antenna_1g2,hold_slack_ns,0.009001
antenna_1g2,period_ns,0.833
antenna_1g2,power_mw,95.1388
antenna_1g2,setup_slack_ns,0.001919
antenna_1g2,synth_cells,34048
antenna_1g2,timed_endpoints,34176
antenna_1g2,wire_length_um,398666
antenna_1l,bench_latency_cycles,28
antenna_1l,bench_loop_cycles,21
antenna_1l,bench_res_per_cycle,1
antenna_1l,cell_area_um2,3536.17
antenna_1l,core_area_um2,17062.1
antenna_1l,die_area_um2,17636
antenna_1l,excepted_endpoints,0
antenna_1l,exceptions,1
antenna_1l,hold_slack_ns,0.008759
antenna_1l,period_ns,0.952
antenna_1l,power_mw,44.0099
antenna_1l,setup_slack_ns,0.040103
antenna_1l,synth_cells,20134
antenna_1l,timed_endpoints,20596
antenna_1l,wire_length_um,187294
demap,bench_latency_cycles,28
demap,bench_loop_cycles,21
demap,bench_res_per_cycle,2
demap,cell_area_um2,11433.7
demap,core_area_um2,168696
demap,die_area_um2,170482
demap,excepted_endpoints,1328
demap,exceptions,9
demap,hold_slack_ns,0.014595
demap,max_delays_ns,15.952
demap,period_ns,0.952
demap,power_mw,379.406
demap,setup_slack_ns,0.047779
demap,synth_cells,62705
demap,timed_endpoints,55104
demap,wire_length_um,674820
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
demap-r15,bench_latency_cycles,28
demap-r15,bench_loop_cycles,21
demap-r15,bench_res_per_cycle,2
demap-r15,cell_area_um2,11336.8
demap-r15,core_area_um2,168696
demap-r15,die_area_um2,170482
demap-r15,excepted_endpoints,1328
demap-r15,exceptions,9
demap-r15,hold_slack_ns,0.006779
demap-r15,max_delays_ns,15.952
demap-r15,period_ns,0.952
demap-r15,power_mw,377.689
demap-r15,setup_slack_ns,0.023904
demap-r15,synth_cells,62908
demap-r15,timed_endpoints,54620
demap-r15,wire_length_um,670347
demap_1g2,bench_latency_cycles,28
demap_1g2,bench_loop_cycles,23
demap_1g2,bench_res_per_cycle,2
demap_1g2,cell_area_um2,11972.7
demap_1g2,core_area_um2,168696
demap_1g2,die_area_um2,170482
demap_1g2,excepted_endpoints,1332
demap_1g2,exceptions,9
demap_1g2,hold_slack_ns,0.012424
demap_1g2,max_delays_ns,15.833
demap_1g2,period_ns,0.833
demap_1g2,power_mw,445.934
demap_1g2,setup_slack_ns,0.017309
demap_1g2,synth_cells,65688
demap_1g2,timed_endpoints,56220
demap_1g2,wire_length_um,691908
demap_1l,bench_latency_cycles,28
demap_1l,bench_loop_cycles,21
demap_1l,bench_res_per_cycle,1
demap_1l,cell_area_um2,8619.55
demap_1l,core_area_um2,115424
demap_1l,die_area_um2,116903
demap_1l,excepted_endpoints,1184
demap_1l,exceptions,9
demap_1l,hold_slack_ns,0.016648
demap_1l,max_delays_ns,15.952
demap_1l,period_ns,0.952
demap_1l,power_mw,218.583
demap_1l,setup_slack_ns,0.051883
demap_1l,synth_cells,44831
demap_1l,timed_endpoints,41750
demap_1l,wire_length_um,542738
demap_1l-r15,bench_latency_cycles,28
demap_1l-r15,bench_loop_cycles,21
demap_1l-r15,bench_res_per_cycle,1
demap_1l-r15,cell_area_um2,8529.42
demap_1l-r15,core_area_um2,115424
demap_1l-r15,die_area_um2,116903
demap_1l-r15,excepted_endpoints,1184
demap_1l-r15,exceptions,9
demap_1l-r15,hold_slack_ns,0.014686
demap_1l-r15,max_delays_ns,15.952
demap_1l-r15,period_ns,0.952
demap_1l-r15,power_mw,217.877
demap_1l-r15,setup_slack_ns,0.048108
demap_1l-r15,synth_cells,44420
demap_1l-r15,timed_endpoints,41266
demap_1l-r15,wire_length_um,512830
