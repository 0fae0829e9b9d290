name,figure,value
hatysa,bench_cycles,9796
hatysa,bench_eviction_ordered_per_kcycle,286
hatysa,bench_four_cluster_ordered_per_kcycle,528
hatysa,bench_full_set_ordered_per_kcycle,1000
hatysa,bench_mixed_end_ns,8016.4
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
hatysa,cell_area_um2,2377.04
hatysa,core_area_um2,88783.5
hatysa,die_area_um2,89538.4
hatysa,excepted_endpoints,3964
hatysa,exceptions,21
hatysa,hold_slack_ns,0.010587
hatysa,max_delays_ns,15.888
hatysa,period_ns,0.888
hatysa,power_mw,255.014
hatysa,setup_slack_ns,0.021834
hatysa,synth_cells,9649
hatysa,timed_endpoints,17717
hatysa,wire_length_um,231531
hatysa_1250,bench_cycles,9780
hatysa_1250,bench_eviction_ordered_per_kcycle,286
hatysa_1250,bench_four_cluster_ordered_per_kcycle,528
hatysa_1250,bench_full_set_ordered_per_kcycle,1000
hatysa_1250,bench_mixed_end_ns,7199.6
hatysa_1250,bench_mixed_start_ns,2499.6
hatysa_1250,bench_most_in_flight,20
hatysa_1250,bench_one_bank_ordered_per_kcycle,375
hatysa_1250,bench_ordered_per_kcycle,1000
hatysa_1250,bench_share_cluster0_pct,25
hatysa_1250,bench_share_cluster1_pct,12.5
hatysa_1250,bench_share_cluster2_pct,12.5
hatysa_1250,bench_share_cluster3_pct,50
hatysa_1250,bench_snoop_heavy_hold_per_kcycle,689
hatysa_1250,bench_stall_ordered_per_kcycle,1000
hatysa_1250,cell_area_um2,2399.26
hatysa_1250,core_area_um2,88783.5
hatysa_1250,die_area_um2,89538.4
hatysa_1250,excepted_endpoints,3964
hatysa_1250,exceptions,21
hatysa_1250,hold_slack_ns,0.004357
hatysa_1250,max_delays_ns,15.8
hatysa_1250,period_ns,0.8
hatysa_1250,power_mw,271.013
hatysa_1250,setup_slack_ns,0.016086
hatysa_1250,synth_cells,9673
hatysa_1250,timed_endpoints,17717
hatysa_1250,wire_length_um,230559
hatysa_eco1,bench_cycles,12921
hatysa_eco1,bench_eco1_after_reset_ordered_per_kcycle,500
hatysa_eco1,bench_eco1_after_reset_share_cluster0_pct,25
hatysa_eco1,bench_eco1_after_reset_share_cluster1_pct,25
hatysa_eco1,bench_eco1_after_reset_share_cluster2_pct,25
hatysa_eco1,bench_eco1_after_reset_share_cluster3_pct,25
hatysa_eco1,bench_eco1_cluster0_ordered_per_kcycle,500
hatysa_eco1,bench_eco1_cluster1_ordered_per_kcycle,333.3
hatysa_eco1,bench_eco1_cluster2_ordered_per_kcycle,333.3
hatysa_eco1,bench_eco1_cluster3_ordered_per_kcycle,333.3
hatysa_eco1,bench_eco1_clusters02_ordered_per_kcycle,500
hatysa_eco1,bench_eco1_clusters02_share_cluster0_pct,50
hatysa_eco1,bench_eco1_clusters02_share_cluster2_pct,50
hatysa_eco1,bench_eco1_clusters123_ordered_per_kcycle,428.6
hatysa_eco1,bench_eco1_clusters123_share_cluster1_pct,33.3
hatysa_eco1,bench_eco1_clusters123_share_cluster2_pct,33.3
hatysa_eco1,bench_eco1_clusters123_share_cluster3_pct,33.3
hatysa_eco1,bench_eco1_clusters12_ordered_per_kcycle,400
hatysa_eco1,bench_eco1_clusters12_share_cluster1_pct,50
hatysa_eco1,bench_eco1_clusters12_share_cluster2_pct,50
hatysa_eco1,bench_eco1_four_cluster_ordered_per_kcycle,500
hatysa_eco1,bench_eco1_four_cluster_share_cluster0_pct,25
hatysa_eco1,bench_eco1_four_cluster_share_cluster1_pct,25
hatysa_eco1,bench_eco1_four_cluster_share_cluster2_pct,25
hatysa_eco1,bench_eco1_four_cluster_share_cluster3_pct,25
hatysa_eco1,bench_eco1_one_bank_cluster0_ordered_per_kcycle,303
hatysa_eco1,bench_eco1_one_bank_cluster1_ordered_per_kcycle,233
hatysa_eco1,bench_eco1_one_bank_cluster2_ordered_per_kcycle,233
hatysa_eco1,bench_eco1_one_bank_cluster3_ordered_per_kcycle,233
hatysa_eco1,bench_eco1_staggered_ordered_per_kcycle,500
hatysa_eco1,bench_eco1_staggered_share_cluster0_pct,25
hatysa_eco1,bench_eco1_staggered_share_cluster1_pct,25
hatysa_eco1,bench_eco1_staggered_share_cluster2_pct,25
hatysa_eco1,bench_eco1_staggered_share_cluster3_pct,25
hatysa_eco1,bench_eviction_ordered_per_kcycle,257
hatysa_eco1,bench_four_cluster_ordered_per_kcycle,494
hatysa_eco1,bench_full_set_ordered_per_kcycle,492
hatysa_eco1,bench_mixed_end_ns,10807.4
hatysa_eco1,bench_mixed_start_ns,5079.8
hatysa_eco1,bench_most_in_flight,20
hatysa_eco1,bench_one_bank_ordered_per_kcycle,307
hatysa_eco1,bench_ordered_per_kcycle,500
hatysa_eco1,bench_share_cluster0_pct,24.8
hatysa_eco1,bench_share_cluster1_pct,24.8
hatysa_eco1,bench_share_cluster2_pct,25.2
hatysa_eco1,bench_share_cluster3_pct,25.2
hatysa_eco1,bench_snoop_heavy_hold_per_kcycle,644
hatysa_eco1,bench_stall_ordered_per_kcycle,497
hatysa_eco1,cell_area_um2,2377.04
hatysa_eco1,core_area_um2,88783.5
hatysa_eco1,die_area_um2,89538.4
hatysa_eco1,excepted_endpoints,3964
hatysa_eco1,exceptions,21
hatysa_eco1,hold_slack_ns,0.010587
hatysa_eco1,max_delays_ns,15.888
hatysa_eco1,period_ns,0.888
hatysa_eco1,power_mw,254.065
hatysa_eco1,setup_slack_ns,0.021834
hatysa_eco1,synth_cells,9649
hatysa_eco1,timed_endpoints,17717
hatysa_eco1,wire_length_um,231531
hatysa_eco2,bench_cycles,12792
hatysa_eco2,bench_eco1_after_reset_ordered_per_kcycle,500
hatysa_eco2,bench_eco1_after_reset_share_cluster0_pct,25
hatysa_eco2,bench_eco1_after_reset_share_cluster1_pct,25
hatysa_eco2,bench_eco1_after_reset_share_cluster2_pct,25
hatysa_eco2,bench_eco1_after_reset_share_cluster3_pct,25
hatysa_eco2,bench_eco1_cluster0_ordered_per_kcycle,500
hatysa_eco2,bench_eco1_cluster1_ordered_per_kcycle,333.3
hatysa_eco2,bench_eco1_cluster2_ordered_per_kcycle,333.3
hatysa_eco2,bench_eco1_cluster3_ordered_per_kcycle,333.3
hatysa_eco2,bench_eco1_clusters02_ordered_per_kcycle,500
hatysa_eco2,bench_eco1_clusters02_share_cluster0_pct,50
hatysa_eco2,bench_eco1_clusters02_share_cluster2_pct,50
hatysa_eco2,bench_eco1_clusters123_ordered_per_kcycle,428.6
hatysa_eco2,bench_eco1_clusters123_share_cluster1_pct,33.3
hatysa_eco2,bench_eco1_clusters123_share_cluster2_pct,33.3
hatysa_eco2,bench_eco1_clusters123_share_cluster3_pct,33.3
hatysa_eco2,bench_eco1_clusters12_ordered_per_kcycle,400
hatysa_eco2,bench_eco1_clusters12_share_cluster1_pct,50
hatysa_eco2,bench_eco1_clusters12_share_cluster2_pct,50
hatysa_eco2,bench_eco1_four_cluster_ordered_per_kcycle,500
hatysa_eco2,bench_eco1_four_cluster_share_cluster0_pct,25
hatysa_eco2,bench_eco1_four_cluster_share_cluster1_pct,25
hatysa_eco2,bench_eco1_four_cluster_share_cluster2_pct,25
hatysa_eco2,bench_eco1_four_cluster_share_cluster3_pct,25
hatysa_eco2,bench_eco1_one_bank_cluster0_ordered_per_kcycle,303
hatysa_eco2,bench_eco1_one_bank_cluster1_ordered_per_kcycle,233
hatysa_eco2,bench_eco1_one_bank_cluster2_ordered_per_kcycle,233
hatysa_eco2,bench_eco1_one_bank_cluster3_ordered_per_kcycle,233
hatysa_eco2,bench_eco1_staggered_ordered_per_kcycle,500
hatysa_eco2,bench_eco1_staggered_share_cluster0_pct,25
hatysa_eco2,bench_eco1_staggered_share_cluster1_pct,25
hatysa_eco2,bench_eco1_staggered_share_cluster2_pct,25
hatysa_eco2,bench_eco1_staggered_share_cluster3_pct,25
hatysa_eco2,bench_eco2_writer_wait_cycles,39
hatysa_eco2,bench_eviction_ordered_per_kcycle,257
hatysa_eco2,bench_four_cluster_ordered_per_kcycle,494
hatysa_eco2,bench_full_set_ordered_per_kcycle,492
hatysa_eco2,bench_mixed_end_ns,10693.7
hatysa_eco2,bench_mixed_start_ns,5079.8
hatysa_eco2,bench_most_in_flight,20
hatysa_eco2,bench_one_bank_ordered_per_kcycle,307
hatysa_eco2,bench_ordered_per_kcycle,500
hatysa_eco2,bench_share_cluster0_pct,24.8
hatysa_eco2,bench_share_cluster1_pct,24.8
hatysa_eco2,bench_share_cluster2_pct,25.2
hatysa_eco2,bench_share_cluster3_pct,25.2
hatysa_eco2,bench_snoop_heavy_hold_per_kcycle,632
hatysa_eco2,bench_stall_ordered_per_kcycle,497
hatysa_eco2,cell_area_um2,2459.89
hatysa_eco2,core_area_um2,88783.5
hatysa_eco2,die_area_um2,89538.4
hatysa_eco2,eco_moved_share,0.00379427
hatysa_eco2,excepted_endpoints,4144
hatysa_eco2,exceptions,21
hatysa_eco2,hold_slack_ns,0.005649
hatysa_eco2,max_delays_ns,15.888
hatysa_eco2,period_ns,0.888
hatysa_eco2,power_mw,254.239
hatysa_eco2,setup_slack_ns,0.01284
hatysa_eco2,synth_cells,9915
hatysa_eco2,timed_endpoints,17897
hatysa_eco2,wire_length_um,240227
ring_stop,bench_cycles,9796
ring_stop,bench_eviction_ordered_per_kcycle,286
ring_stop,bench_four_cluster_ordered_per_kcycle,528
ring_stop,bench_full_set_ordered_per_kcycle,1000
ring_stop,bench_mixed_end_ns,8016.4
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
ring_stop,cell_area_um2,3024.1
ring_stop,core_area_um2,11898.4
ring_stop,die_area_um2,12135.2
ring_stop,excepted_endpoints,16
ring_stop,exceptions,7
ring_stop,hold_slack_ns,0.010124
ring_stop,max_delays_ns,1.21845
ring_stop,period_ns,0.888
ring_stop,power_mw,58.6413
ring_stop,setup_slack_ns,0.024901
ring_stop,synth_cells,17819
ring_stop,timed_endpoints,16238
ring_stop,wire_length_um,162442
ring_stop_1250,bench_cycles,9780
ring_stop_1250,bench_eviction_ordered_per_kcycle,286
ring_stop_1250,bench_four_cluster_ordered_per_kcycle,528
ring_stop_1250,bench_full_set_ordered_per_kcycle,1000
ring_stop_1250,bench_mixed_end_ns,7199.6
ring_stop_1250,bench_mixed_start_ns,2499.6
ring_stop_1250,bench_most_in_flight,20
ring_stop_1250,bench_one_bank_ordered_per_kcycle,375
ring_stop_1250,bench_ordered_per_kcycle,1000
ring_stop_1250,bench_share_cluster0_pct,25
ring_stop_1250,bench_share_cluster1_pct,12.5
ring_stop_1250,bench_share_cluster2_pct,12.5
ring_stop_1250,bench_share_cluster3_pct,50
ring_stop_1250,bench_snoop_heavy_hold_per_kcycle,689
ring_stop_1250,bench_stall_ordered_per_kcycle,1000
ring_stop_1250,cell_area_um2,3036.42
ring_stop_1250,core_area_um2,11898.4
ring_stop_1250,die_area_um2,12135.2
ring_stop_1250,excepted_endpoints,16
ring_stop_1250,exceptions,7
ring_stop_1250,hold_slack_ns,0.008405
ring_stop_1250,max_delays_ns,2.29733
ring_stop_1250,period_ns,0.8
ring_stop_1250,power_mw,62.3396
ring_stop_1250,setup_slack_ns,0.023976
ring_stop_1250,synth_cells,17968
ring_stop_1250,timed_endpoints,16238
ring_stop_1250,wire_length_um,162568
ring_stop_eco1,bench_cycles,12921
ring_stop_eco1,bench_eco1_after_reset_ordered_per_kcycle,500
ring_stop_eco1,bench_eco1_after_reset_share_cluster0_pct,25
ring_stop_eco1,bench_eco1_after_reset_share_cluster1_pct,25
ring_stop_eco1,bench_eco1_after_reset_share_cluster2_pct,25
ring_stop_eco1,bench_eco1_after_reset_share_cluster3_pct,25
ring_stop_eco1,bench_eco1_cluster0_ordered_per_kcycle,500
ring_stop_eco1,bench_eco1_cluster1_ordered_per_kcycle,333.3
ring_stop_eco1,bench_eco1_cluster2_ordered_per_kcycle,333.3
ring_stop_eco1,bench_eco1_cluster3_ordered_per_kcycle,333.3
ring_stop_eco1,bench_eco1_clusters02_ordered_per_kcycle,500
ring_stop_eco1,bench_eco1_clusters02_share_cluster0_pct,50
ring_stop_eco1,bench_eco1_clusters02_share_cluster2_pct,50
ring_stop_eco1,bench_eco1_clusters123_ordered_per_kcycle,428.6
ring_stop_eco1,bench_eco1_clusters123_share_cluster1_pct,33.3
ring_stop_eco1,bench_eco1_clusters123_share_cluster2_pct,33.3
ring_stop_eco1,bench_eco1_clusters123_share_cluster3_pct,33.3
ring_stop_eco1,bench_eco1_clusters12_ordered_per_kcycle,400
ring_stop_eco1,bench_eco1_clusters12_share_cluster1_pct,50
ring_stop_eco1,bench_eco1_clusters12_share_cluster2_pct,50
ring_stop_eco1,bench_eco1_four_cluster_ordered_per_kcycle,500
ring_stop_eco1,bench_eco1_four_cluster_share_cluster0_pct,25
ring_stop_eco1,bench_eco1_four_cluster_share_cluster1_pct,25
ring_stop_eco1,bench_eco1_four_cluster_share_cluster2_pct,25
ring_stop_eco1,bench_eco1_four_cluster_share_cluster3_pct,25
ring_stop_eco1,bench_eco1_one_bank_cluster0_ordered_per_kcycle,303
ring_stop_eco1,bench_eco1_one_bank_cluster1_ordered_per_kcycle,233
ring_stop_eco1,bench_eco1_one_bank_cluster2_ordered_per_kcycle,233
ring_stop_eco1,bench_eco1_one_bank_cluster3_ordered_per_kcycle,233
ring_stop_eco1,bench_eco1_staggered_ordered_per_kcycle,500
ring_stop_eco1,bench_eco1_staggered_share_cluster0_pct,25
ring_stop_eco1,bench_eco1_staggered_share_cluster1_pct,25
ring_stop_eco1,bench_eco1_staggered_share_cluster2_pct,25
ring_stop_eco1,bench_eco1_staggered_share_cluster3_pct,25
ring_stop_eco1,bench_eviction_ordered_per_kcycle,257
ring_stop_eco1,bench_four_cluster_ordered_per_kcycle,494
ring_stop_eco1,bench_full_set_ordered_per_kcycle,492
ring_stop_eco1,bench_mixed_end_ns,10807.4
ring_stop_eco1,bench_mixed_start_ns,5079.8
ring_stop_eco1,bench_most_in_flight,20
ring_stop_eco1,bench_one_bank_ordered_per_kcycle,307
ring_stop_eco1,bench_ordered_per_kcycle,500
ring_stop_eco1,bench_share_cluster0_pct,24.8
ring_stop_eco1,bench_share_cluster1_pct,24.8
ring_stop_eco1,bench_share_cluster2_pct,25.2
ring_stop_eco1,bench_share_cluster3_pct,25.2
ring_stop_eco1,bench_snoop_heavy_hold_per_kcycle,644
ring_stop_eco1,bench_stall_ordered_per_kcycle,497
ring_stop_eco1,cell_area_um2,3024.27
ring_stop_eco1,core_area_um2,11898.4
ring_stop_eco1,die_area_um2,12135.2
ring_stop_eco1,eco_changed_share,0.000149091
ring_stop_eco1,eco_moved_share,0
ring_stop_eco1,excepted_endpoints,16
ring_stop_eco1,exceptions,7
ring_stop_eco1,hold_slack_ns,0.010124
ring_stop_eco1,max_delays_ns,1.21845
ring_stop_eco1,period_ns,0.888
ring_stop_eco1,power_mw,58.4533
ring_stop_eco1,setup_slack_ns,0.024899
ring_stop_eco1,synth_cells,17908
ring_stop_eco1,timed_endpoints,16238
ring_stop_eco1,wire_length_um,162453
