name,figure,value
rtp_partition,bench_cycles,61997
rtp_partition,bench_pairs_per_kcycle,310.9
rtp_partition,bench_solver_multipliers,4
rtp_partition,cell_area_um2,1.2021e+06
rtp_partition,core_area_um2,2.5389e+06
rtp_partition,die_area_um2,2.6095e+06
rtp_partition,excepted_endpoints,824
rtp_partition,exceptions,8
rtp_partition,hold_slack_ns,0.039212
rtp_partition,max_delays_ns,7.27
rtp_partition,period_ns,7.27
rtp_partition,power_mw,77.475
rtp_partition,setup_slack_ns,0.073184
rtp_partition,synth_cells,52652
rtp_partition,timed_endpoints,57663
rtp_partition,wire_length_um,4.0879e+06
