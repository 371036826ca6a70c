name,figure,value
habu_sdu-a,bench_max_latency_cycles,105
habu_sdu-a,bench_mrays_per_s,2.496
habu_sdu-a,bench_traffic_end_ns,207163
habu_sdu-a,bench_traffic_start_ns,78945.9
habu_sdu-a,cell_area_um2,621341
habu_sdu-a,core_area_um2,2.45236e+06
habu_sdu-a,die_area_um2,2.52073e+06
habu_sdu-a,excepted_endpoints,1908
habu_sdu-a,exceptions,5
habu_sdu-a,hold_slack_ns,0.08623
habu_sdu-a,max_delays_ns,8.333
habu_sdu-a,period_ns,8.333
habu_sdu-a,power_mw,26.764
habu_sdu-a,setup_slack_ns,1.39688
habu_sdu-a,synth_cells,32431
habu_sdu-a,timed_endpoints,27460
habu_sdu-a,wire_length_um,2.75925e+06
habu_sdu-b,bench_max_latency_cycles,105
habu_sdu-b,bench_mrays_per_s,2.496
habu_sdu-b,bench_traffic_end_ns,207163
habu_sdu-b,bench_traffic_start_ns,78945.9
habu_sdu-b,cell_area_um2,621341
habu_sdu-b,core_area_um2,2.45236e+06
habu_sdu-b,die_area_um2,2.52073e+06
habu_sdu-b,excepted_endpoints,1910
habu_sdu-b,exceptions,5
habu_sdu-b,hold_slack_ns,0.086254
habu_sdu-b,max_delays_ns,8.333
habu_sdu-b,period_ns,8.333
habu_sdu-b,power_mw,26.7659
habu_sdu-b,setup_slack_ns,1.39687
habu_sdu-b,synth_cells,32478
habu_sdu-b,timed_endpoints,27468
habu_sdu-b,wire_length_um,2.7607e+06
habu_sdu_140-a,bench_max_latency_cycles,105
habu_sdu_140-a,bench_mrays_per_s,2.913
habu_sdu_140-a,bench_traffic_end_ns,177533
habu_sdu_140-a,bench_traffic_start_ns,67654.4
habu_sdu_140-a,cell_area_um2,621341
habu_sdu_140-a,core_area_um2,2.45236e+06
habu_sdu_140-a,die_area_um2,2.52073e+06
habu_sdu_140-a,excepted_endpoints,1908
habu_sdu_140-a,exceptions,5
habu_sdu_140-a,hold_slack_ns,0.08623
habu_sdu_140-a,max_delays_ns,7.142
habu_sdu_140-a,period_ns,7.142
habu_sdu_140-a,power_mw,31.224
habu_sdu_140-a,setup_slack_ns,0.205874
habu_sdu_140-a,synth_cells,32431
habu_sdu_140-a,timed_endpoints,27460
habu_sdu_140-a,wire_length_um,2.75925e+06
habu_sdu_140-b,bench_max_latency_cycles,105
habu_sdu_140-b,bench_mrays_per_s,2.913
habu_sdu_140-b,bench_traffic_end_ns,177533
habu_sdu_140-b,bench_traffic_start_ns,67654.4
habu_sdu_140-b,cell_area_um2,621341
habu_sdu_140-b,core_area_um2,2.45236e+06
habu_sdu_140-b,die_area_um2,2.52073e+06
habu_sdu_140-b,excepted_endpoints,1910
habu_sdu_140-b,exceptions,5
habu_sdu_140-b,hold_slack_ns,0.086254
habu_sdu_140-b,max_delays_ns,7.142
habu_sdu_140-b,period_ns,7.142
habu_sdu_140-b,power_mw,31.2262
habu_sdu_140-b,setup_slack_ns,0.205874
habu_sdu_140-b,synth_cells,32478
habu_sdu_140-b,timed_endpoints,27468
habu_sdu_140-b,wire_length_um,2.7607e+06
habu_sdu_1k-a,bench_max_latency_cycles,105
habu_sdu_1k-a,bench_mrays_per_s,2.496
habu_sdu_1k-a,bench_traffic_end_ns,207163
habu_sdu_1k-a,bench_traffic_start_ns,78945.9
habu_sdu_1k-a,cell_area_um2,608472
habu_sdu_1k-a,core_area_um2,2.27177e+06
habu_sdu_1k-a,die_area_um2,2.33747e+06
habu_sdu_1k-a,excepted_endpoints,1908
habu_sdu_1k-a,exceptions,5
habu_sdu_1k-a,hold_slack_ns,0.085546
habu_sdu_1k-a,max_delays_ns,8.333
habu_sdu_1k-a,period_ns,8.333
habu_sdu_1k-a,power_mw,25.7404
habu_sdu_1k-a,setup_slack_ns,0.474158
habu_sdu_1k-a,synth_cells,31337
habu_sdu_1k-a,timed_endpoints,26357
habu_sdu_1k-a,wire_length_um,2.53836e+06
habu_sdu_1k-b,bench_max_latency_cycles,105
habu_sdu_1k-b,bench_mrays_per_s,2.496
habu_sdu_1k-b,bench_traffic_end_ns,207163
habu_sdu_1k-b,bench_traffic_start_ns,78945.9
habu_sdu_1k-b,cell_area_um2,608472
habu_sdu_1k-b,core_area_um2,2.27177e+06
habu_sdu_1k-b,die_area_um2,2.33747e+06
habu_sdu_1k-b,excepted_endpoints,1910
habu_sdu_1k-b,exceptions,5
habu_sdu_1k-b,hold_slack_ns,0.086641
habu_sdu_1k-b,max_delays_ns,8.333
habu_sdu_1k-b,period_ns,8.333
habu_sdu_1k-b,power_mw,25.7413
habu_sdu_1k-b,setup_slack_ns,0.472813
habu_sdu_1k-b,synth_cells,31324
habu_sdu_1k-b,timed_endpoints,26365
habu_sdu_1k-b,wire_length_um,2.54052e+06
