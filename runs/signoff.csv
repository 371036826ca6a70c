name,figure,value
habu_sdu-a,bench_max_latency_cycles,105
habu_sdu-a,bench_mrays_per_s,2.496
habu_sdu-a,bench_traffic_end_ns,207163
habu_sdu-a,bench_traffic_start_ns,78945.9
habu_sdu-a,cell_area_um2,570467
habu_sdu-a,core_area_um2,2.35319e+06
habu_sdu-a,die_area_um2,2.41991e+06
habu_sdu-a,excepted_endpoints,1852
habu_sdu-a,exceptions,5
habu_sdu-a,hold_slack_ns,0.08218
habu_sdu-a,max_delays_ns,8.333
habu_sdu-a,period_ns,8.333
habu_sdu-a,power_mw,21.4643
habu_sdu-a,setup_slack_ns,0.657836
habu_sdu-a,synth_cells,31115
habu_sdu-a,timed_endpoints,24428
habu_sdu-a,wire_length_um,2.94227e+06
habu_sdu-b,bench_max_latency_cycles,105
habu_sdu-b,bench_mrays_per_s,2.496
habu_sdu-b,bench_traffic_end_ns,207163
habu_sdu-b,bench_traffic_start_ns,78945.9
habu_sdu-b,cell_area_um2,570467
habu_sdu-b,core_area_um2,2.35319e+06
habu_sdu-b,die_area_um2,2.41991e+06
habu_sdu-b,excepted_endpoints,1854
habu_sdu-b,exceptions,5
habu_sdu-b,hold_slack_ns,0.082442
habu_sdu-b,max_delays_ns,8.333
habu_sdu-b,period_ns,8.333
habu_sdu-b,power_mw,21.4663
habu_sdu-b,setup_slack_ns,0.657859
habu_sdu-b,synth_cells,31164
habu_sdu-b,timed_endpoints,24436
habu_sdu-b,wire_length_um,2.94425e+06
