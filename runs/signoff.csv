name,figure,value
ife,bench_latency_cycles,6778
ife,bench_line_cycles,1344
ife,bench_pixels_per_clock,1
ife,cell_area_um2,1.69796e+06
ife,core_area_um2,1.18431e+07
ife,die_area_um2,1.1902e+07
ife,excepted_endpoints,16
ife,exceptions,6
ife,hold_slack_ns,0.039355
ife,latency_margin_cycles,20142
ife,max_delays_ns,5
ife,period_ns,11.764
ife,power_mw,142.131
ife,setup_slack_ns,1.1803
ife,synth_cells,136509
ife,timed_endpoints,57723
ife,wire_length_um,5.046e+06
ife_a1,bench_latency_cycles,6778
ife_a1,bench_line_cycles,1344
ife_a1,bench_pixels_per_clock,1
ife_a1,cell_area_um2,1.68544e+06
ife_a1,core_area_um2,1.18431e+07
ife_a1,die_area_um2,1.1902e+07
ife_a1,excepted_endpoints,14
ife_a1,exceptions,6
ife_a1,hold_slack_ns,0.030094
ife_a1,latency_margin_cycles,20142
ife_a1,max_delays_ns,5
ife_a1,patch_nets_rerouted,150
ife_a1,period_ns,11.764
ife_a1,power_mw,141.81
ife_a1,setup_slack_ns,1.94238
ife_a1,synth_cells,136366
ife_a1,timed_endpoints,57712
ife_a1,wire_length_um,5.05593e+06
ife_b1,bench_latency_cycles,6778
ife_b1,bench_line_cycles,1344
ife_b1,bench_pixels_per_clock,1
ife_b1,cell_area_um2,1.68751e+06
ife_b1,core_area_um2,1.18431e+07
ife_b1,die_area_um2,1.1902e+07
ife_b1,excepted_endpoints,14
ife_b1,exceptions,6
ife_b1,hold_slack_ns,0.022417
ife_b1,latency_margin_cycles,20142
ife_b1,max_delays_ns,5
ife_b1,patch_nets_rerouted,151
ife_b1,period_ns,11.764
ife_b1,power_mw,141.835
ife_b1,setup_slack_ns,1.94231
ife_b1,synth_cells,136366
ife_b1,timed_endpoints,57712
ife_b1,wire_length_um,5.05725e+06
ife_revb,added_share,0.00129306
ife_revb,bench_latency_cycles,6778
ife_revb,bench_line_cycles,1344
ife_revb,bench_pixels_per_clock,1
ife_revb,cell_area_um2,1.70056e+06
ife_revb,core_area_um2,1.18431e+07
ife_revb,die_area_um2,1.1902e+07
ife_revb,excepted_endpoints,16
ife_revb,exceptions,6
ife_revb,hold_slack_ns,0.020412
ife_revb,latency_margin_cycles,20142
ife_revb,max_delays_ns,5
ife_revb,moved_share,0.000666734
ife_revb,period_ns,11.764
ife_revb,power_mw,142.162
ife_revb,setup_slack_ns,1.49092
ife_revb,synth_cells,136509
ife_revb,timed_endpoints,57723
ife_revb,wire_length_um,5.04746e+06
