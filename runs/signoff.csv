name,figure,value
habu_sdu-a,bench_max_latency_cycles,105
habu_sdu-a,bench_mrays_per_s,2.496
habu_sdu-a,bench_traffic_end_ns,207163
habu_sdu-a,bench_traffic_start_ns,78945.9
habu_sdu-a,cell_area_um2,593566
habu_sdu-a,core_area_um2,2.38585e+06
habu_sdu-a,die_area_um2,2.45329e+06
habu_sdu-a,excepted_endpoints,1674
habu_sdu-a,exceptions,6
habu_sdu-a,hold_slack_ns,0.071192
habu_sdu-a,max_delays_ns,8.333
habu_sdu-a,period_ns,8.333
habu_sdu-a,power_mw,30.6576
habu_sdu-a,setup_slack_ns,0.798557
habu_sdu-a,synth_cells,33213
habu_sdu-a,timed_endpoints,20034
habu_sdu-a,wire_length_um,2.90056e+06
habu_sdu-b,bench_max_latency_cycles,105
habu_sdu-b,bench_mrays_per_s,2.496
habu_sdu-b,bench_traffic_end_ns,207163
habu_sdu-b,bench_traffic_start_ns,78945.9
habu_sdu-b,cell_area_um2,593566
habu_sdu-b,core_area_um2,2.38585e+06
habu_sdu-b,die_area_um2,2.45329e+06
habu_sdu-b,excepted_endpoints,1676
habu_sdu-b,exceptions,6
habu_sdu-b,hold_slack_ns,0.073286
habu_sdu-b,max_delays_ns,8.333
habu_sdu-b,period_ns,8.333
habu_sdu-b,power_mw,30.662
habu_sdu-b,setup_slack_ns,0.798555
habu_sdu-b,synth_cells,33177
habu_sdu-b,timed_endpoints,20038
habu_sdu-b,wire_length_um,2.90316e+06
