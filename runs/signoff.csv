name,figure,value
llc_bank-base,bench_cycles,2435
llc_bank-base,bench_hit_latency_cycles,12
llc_bank-base,bench_miss_lookups_per_cycle,1
llc_bank-base,bench_response_gbps,54.42
llc_bank-base,bench_stalled_read_misses,14
llc_bank-base,bench_stalled_writebacks,7
llc_bank-base,bench_steady_from_ns,507.4
llc_bank-base,bench_steady_to_ns,2858.3
llc_bank-base,bench_writeback_lookups_per_cycle,0.501
llc_bank-base,cell_area_um2,9142.91
llc_bank-base,core_area_um2,190265
llc_bank-base,die_area_um2,191360
llc_bank-base,excepted_endpoints,434
llc_bank-base,exceptions,13
llc_bank-base,hold_slack_ns,-0.030936
llc_bank-base,max_delays_ns,4.174
llc_bank-base,period_ns,1.176
llc_bank-base,power_mw,29.9734
llc_bank-base,setup_slack_ns,0.020303
llc_bank-base,synth_cells,38955
llc_bank-base,timed_endpoints,54395
llc_bank-base,wire_length_um,678695
llc_way_group-base,bench_cycles,2435
llc_way_group-base,bench_hit_latency_cycles,12
llc_way_group-base,bench_miss_lookups_per_cycle,1
llc_way_group-base,bench_response_gbps,54.42
llc_way_group-base,bench_stalled_read_misses,14
llc_way_group-base,bench_stalled_writebacks,7
llc_way_group-base,bench_steady_from_ns,507.4
llc_way_group-base,bench_steady_to_ns,2858.3
llc_way_group-base,bench_writeback_lookups_per_cycle,0.501
llc_way_group-base,cell_area_um2,2671.73
llc_way_group-base,core_area_um2,32533.7
llc_way_group-base,die_area_um2,32752
llc_way_group-base,excepted_endpoints,0
llc_way_group-base,exceptions,2
llc_way_group-base,hold_slack_ns,0.004707
llc_way_group-base,period_ns,1.176
llc_way_group-base,power_mw,90.0785
llc_way_group-base,setup_slack_ns,0.007497
llc_way_group-base,synth_cells,12638
llc_way_group-base,timed_endpoints,12774
llc_way_group-base,wire_length_um,426946
llc_way_group-short,bench_cycles,2435
llc_way_group-short,bench_hit_latency_cycles,12
llc_way_group-short,bench_miss_lookups_per_cycle,1
llc_way_group-short,bench_response_gbps,54.42
llc_way_group-short,bench_stalled_read_misses,14
llc_way_group-short,bench_stalled_writebacks,7
llc_way_group-short,bench_steady_from_ns,507.4
llc_way_group-short,bench_steady_to_ns,2858.3
llc_way_group-short,bench_writeback_lookups_per_cycle,0.501
llc_way_group-short,cell_area_um2,2690.65
llc_way_group-short,core_area_um2,29506.2
llc_way_group-short,die_area_um2,29726
llc_way_group-short,excepted_endpoints,0
llc_way_group-short,exceptions,2
llc_way_group-short,hold_slack_ns,0.00051
llc_way_group-short,period_ns,1.176
llc_way_group-short,power_mw,90.0699
llc_way_group-short,setup_slack_ns,0.011236
llc_way_group-short,synth_cells,12638
llc_way_group-short,timed_endpoints,12774
llc_way_group-short,wire_length_um,432355
