name,figure,value
ife,bench_latency_cycles,6778
ife,bench_line_cycles,1344
ife,bench_pixels_per_clock,1
ife,cell_area_um2,1.71919e+06
ife,core_area_um2,1.18431e+07
ife,die_area_um2,1.1902e+07
ife,excepted_endpoints,12
ife,exceptions,6
ife,hold_slack_ns,-0.03859
ife,latency_margin_cycles,20142
ife,max_delays_ns,5
ife,period_ns,11.764
ife,power_mw,144.336
ife,setup_slack_ns,1.74104
ife,synth_cells,144154
ife,timed_endpoints,59019
ife,wire_length_um,5.20495e+06
