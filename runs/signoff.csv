name,figure,value
habu_sdu-a,bench_max_latency_cycles,105
habu_sdu-a,bench_mrays_per_s,2.496
habu_sdu-a,bench_traffic_end_ns,207163
habu_sdu-a,bench_traffic_start_ns,78945.9
habu_sdu-a,cell_area_um2,740135
habu_sdu-a,core_area_um2,2.65739e+06
habu_sdu-a,die_area_um2,2.72854e+06
habu_sdu-a,excepted_endpoints,1674
habu_sdu-a,exceptions,6
habu_sdu-a,hold_slack_ns,0.058243
habu_sdu-a,max_delays_ns,8.333
habu_sdu-a,period_ns,8.333
habu_sdu-a,power_mw,30.8821
habu_sdu-a,setup_slack_ns,0.710247
habu_sdu-a,synth_cells,46306
habu_sdu-a,timed_endpoints,20454
habu_sdu-a,wire_length_um,3.29378e+06
habu_sdu-b,bench_max_latency_cycles,105
habu_sdu-b,bench_mrays_per_s,2.496
habu_sdu-b,bench_traffic_end_ns,207163
habu_sdu-b,bench_traffic_start_ns,78945.9
habu_sdu-b,cell_area_um2,740135
habu_sdu-b,core_area_um2,2.65739e+06
habu_sdu-b,die_area_um2,2.72854e+06
habu_sdu-b,excepted_endpoints,1676
habu_sdu-b,exceptions,6
habu_sdu-b,hold_slack_ns,0.058247
habu_sdu-b,max_delays_ns,8.333
habu_sdu-b,period_ns,8.333
habu_sdu-b,power_mw,30.8844
habu_sdu-b,setup_slack_ns,0.710246
habu_sdu-b,synth_cells,46213
habu_sdu-b,timed_endpoints,20458
habu_sdu-b,wire_length_um,3.29714e+06
