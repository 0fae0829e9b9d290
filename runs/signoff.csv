name,figure,value
hatysa,bench_cycles,9774
hatysa,bench_eviction_ordered_per_kcycle,286
hatysa,bench_four_cluster_ordered_per_kcycle,528
hatysa,bench_full_set_ordered_per_kcycle,1000
hatysa,bench_mixed_end_ns,8002.2
hatysa,bench_mixed_start_ns,2769.2
hatysa,bench_most_in_flight,20
hatysa,bench_one_bank_ordered_per_kcycle,375
hatysa,bench_ordered_per_kcycle,1000
hatysa,bench_share_cluster0_pct,25
hatysa,bench_share_cluster1_pct,12.5
hatysa,bench_share_cluster2_pct,12.5
hatysa,bench_share_cluster3_pct,50
hatysa,bench_snoop_heavy_hold_per_kcycle,688
hatysa,bench_stall_ordered_per_kcycle,1000
hatysa,cell_area_um2,2658.53
hatysa,core_area_um2,88783.5
hatysa,die_area_um2,89538.4
hatysa,excepted_endpoints,3979
hatysa,exceptions,23
hatysa,hold_slack_ns,0.011044
hatysa,max_delays_ns,15.888
hatysa,period_ns,0.888
hatysa,power_mw,257.732
hatysa,setup_slack_ns,0.021978
hatysa,synth_cells,9640
hatysa,timed_endpoints,17717
hatysa,wire_length_um,241161
ring_stop,bench_cycles,9774
ring_stop,bench_eviction_ordered_per_kcycle,286
ring_stop,bench_four_cluster_ordered_per_kcycle,528
ring_stop,bench_full_set_ordered_per_kcycle,1000
ring_stop,bench_mixed_end_ns,8002.2
ring_stop,bench_mixed_start_ns,2769.2
ring_stop,bench_most_in_flight,20
ring_stop,bench_one_bank_ordered_per_kcycle,375
ring_stop,bench_ordered_per_kcycle,1000
ring_stop,bench_share_cluster0_pct,25
ring_stop,bench_share_cluster1_pct,12.5
ring_stop,bench_share_cluster2_pct,12.5
ring_stop,bench_share_cluster3_pct,50
ring_stop,bench_snoop_heavy_hold_per_kcycle,688
ring_stop,bench_stall_ordered_per_kcycle,1000
ring_stop,cell_area_um2,3096.17
ring_stop,core_area_um2,11898.4
ring_stop,die_area_um2,12135.2
ring_stop,excepted_endpoints,16
ring_stop,exceptions,7
ring_stop,hold_slack_ns,0.007308
ring_stop,max_delays_ns,1.26119
ring_stop,period_ns,0.888
ring_stop,power_mw,59.1407
ring_stop,setup_slack_ns,0.007956
ring_stop,synth_cells,17941
ring_stop,timed_endpoints,16230
ring_stop,wire_length_um,201945
