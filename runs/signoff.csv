name,figure,value
himlung_rtp,bench_bist_done_ring_edges,414
himlung_rtp,bench_bist_start_edges_max,4
himlung_rtp,bench_bist_start_edges_min,4
himlung_rtp,bench_bist_start_ns_max,29.055
himlung_rtp,bench_bist_start_ns_min,21.915
himlung_rtp,bench_cycles,38876
himlung_rtp,bench_pairs_per_kcycle,333.3
himlung_rtp,bench_peak_end_ns,168371
himlung_rtp,bench_peak_start_ns,29724.4
himlung_rtp,bench_polled_cycles,38879
himlung_rtp,bench_polled_pairs_per_kcycle,333.4
himlung_rtp,bench_random_cycles,41553
himlung_rtp,bench_random_pairs_per_kcycle,310.9
himlung_rtp,bench_solver_multipliers,4
himlung_rtp,bench_stall_words_basic,177
himlung_rtp,bench_stall_words_eoe,7
himlung_rtp,bench_stall_words_long,339
himlung_rtp,bench_stall_words_no_box,448
himlung_rtp,cell_area_um2,702349
himlung_rtp,chip_pairs_per_us,45.8288
himlung_rtp,core_area_um2,1.23958e+07
himlung_rtp,die_area_um2,1.25525e+07
himlung_rtp,excepted_endpoints,520
himlung_rtp,exceptions,13
himlung_rtp,hold_slack_ns,0.031114
himlung_rtp,max_delays_ns,7.27
himlung_rtp,pair_rate_vs_plan,0.9999
himlung_rtp,period_ns,7.27
himlung_rtp,power_mw,336.367
himlung_rtp,random_pair_rate_vs_plan,0.9327
himlung_rtp,setup_slack_ns,0.330519
himlung_rtp,synth_cells,19778
himlung_rtp,timed_endpoints,36441
himlung_rtp,wire_length_um,3.59718e+06
rtp_partition,bench_bist_done_ring_edges,414
rtp_partition,bench_bist_start_edges_max,4
rtp_partition,bench_bist_start_edges_min,4
rtp_partition,bench_bist_start_ns_max,29.055
rtp_partition,bench_bist_start_ns_min,21.915
rtp_partition,bench_cycles,38876
rtp_partition,bench_pairs_per_kcycle,333.3
rtp_partition,bench_peak_end_ns,168371
rtp_partition,bench_peak_start_ns,29724.4
rtp_partition,bench_random_cycles,41555
rtp_partition,bench_random_pairs_per_kcycle,310.9
rtp_partition,bench_solver_multipliers,4
rtp_partition,bench_stall_words_basic,177
rtp_partition,bench_stall_words_eoe,7
rtp_partition,bench_stall_words_long,339
rtp_partition,bench_stall_words_no_box,448
rtp_partition,cell_area_um2,1.225e+06
rtp_partition,core_area_um2,2.53889e+06
rtp_partition,die_area_um2,2.60954e+06
rtp_partition,excepted_endpoints,874
rtp_partition,exceptions,8
rtp_partition,hold_slack_ns,0.025998
rtp_partition,max_delays_ns,7.27
rtp_partition,period_ns,7.27
rtp_partition,power_mw,81.3924
rtp_partition,setup_slack_ns,0.297737
rtp_partition,synth_cells,52902
rtp_partition,timed_endpoints,58093
rtp_partition,wire_length_um,4.24555e+06
