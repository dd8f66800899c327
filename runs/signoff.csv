name,figure,value
xtc,bench_cycles,26456
xtc,bench_latency_cycles,1211
xtc,bench_pixels_per_clock,1
xtc,cell_area_um2,1.1029e+06
xtc,core_area_um2,2.69911e+06
xtc,die_area_um2,3.49063e+06
xtc,excepted_endpoints,8
xtc,exceptions,4
xtc,hold_slack_ns,-0.058453
xtc,max_delays_ns,6.172
xtc,period_ns,6.172
xtc,power_mw,78.1141
xtc,setup_slack_ns,-0.273408
xtc,synth_cells,75132
xtc,timed_endpoints,35075
xtc,wire_length_um,7.65683e+06
