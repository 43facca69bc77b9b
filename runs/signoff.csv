name,figure,value
rtp_partition,bench_cycles,47849
rtp_partition,bench_pairs_per_kcycle,327.6
rtp_partition,bench_solver_multipliers,4
rtp_partition,cell_area_um2,1.20652e+06
rtp_partition,core_area_um2,2.38062e+06
rtp_partition,die_area_um2,2.44826e+06
rtp_partition,excepted_endpoints,800
rtp_partition,exceptions,8
rtp_partition,hold_slack_ns,0.08007
rtp_partition,max_delays_ns,7.27
rtp_partition,period_ns,7.27
rtp_partition,power_mw,78.5617
rtp_partition,setup_slack_ns,-0.670586
rtp_partition,synth_cells,51766
rtp_partition,timed_endpoints,56607
rtp_partition,wire_length_um,4.2949e+06
