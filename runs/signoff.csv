name,figure,value
ife,bench_latency_cycles,6778
ife,bench_line_cycles,1344
ife,bench_pixels_per_clock,1
ife,cell_area_um2,1.65403e+06
ife,core_area_um2,1.18431e+07
ife,die_area_um2,1.1902e+07
ife,excepted_endpoints,16
ife,exceptions,6
ife,hold_slack_ns,0.013408
ife,latency_margin_cycles,20142
ife,max_delays_ns,5
ife,period_ns,11.764
ife,power_mw,141.846
ife,setup_slack_ns,1.96431
ife,synth_cells,136506
ife,timed_endpoints,57701
ife,wire_length_um,5.0273e+06
