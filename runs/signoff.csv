name,figure,value
xtc,bench_cycles,26453
xtc,bench_latency_cycles,1211
xtc,bench_pixels_per_clock,1
xtc,cell_area_um2,1.08871e+06
xtc,core_area_um2,2.56778e+06
xtc,die_area_um2,3.34263e+06
xtc,excepted_endpoints,6
xtc,exceptions,4
xtc,hold_slack_ns,0.076817
xtc,max_delays_ns,6.172
xtc,period_ns,6.172
xtc,power_mw,77.9343
xtc,setup_slack_ns,0.199175
xtc,synth_cells,74969
xtc,timed_endpoints,35074
xtc,wire_length_um,7.304e+06
xtc_b,bench_cycles,26453
xtc_b,bench_latency_cycles,1211
xtc_b,bench_pixels_per_clock,1
xtc_b,cell_area_um2,1.12205e+06
xtc_b,core_area_um2,2.56778e+06
xtc_b,die_area_um2,3.34263e+06
xtc_b,excepted_endpoints,6
xtc_b,exceptions,4
xtc_b,hold_slack_ns,0.065023
xtc_b,max_delays_ns,6.172
xtc_b,period_ns,6.172
xtc_b,power_mw,77.9098
xtc_b,setup_slack_ns,0.129971
xtc_b,synth_cells,75073
xtc_b,timed_endpoints,35137
xtc_b,wire_length_um,7.81646e+06
xtc_eco1,bench_cycles,26453
xtc_eco1,bench_latency_cycles,1211
xtc_eco1,bench_pixels_per_clock,1
xtc_eco1,cell_area_um2,1.08928e+06
xtc_eco1,core_area_um2,2.56778e+06
xtc_eco1,die_area_um2,3.34263e+06
xtc_eco1,excepted_endpoints,6
xtc_eco1,exceptions,4
xtc_eco1,hold_slack_ns,0.077545
xtc_eco1,max_delays_ns,6.172
xtc_eco1,period_ns,6.172
xtc_eco1,power_mw,78.0566
xtc_eco1,setup_slack_ns,0.196126
xtc_eco1,synth_cells,74936
xtc_eco1,timed_endpoints,35101
xtc_eco1,wire_length_um,7.31614e+06
xtc_eco2,bench_cycles,26453
xtc_eco2,bench_latency_cycles,1211
xtc_eco2,bench_pixels_per_clock,1
xtc_eco2,cell_area_um2,1.1182e+06
xtc_eco2,core_area_um2,2.56778e+06
xtc_eco2,die_area_um2,3.34263e+06
xtc_eco2,excepted_endpoints,6
xtc_eco2,exceptions,4
xtc_eco2,hold_slack_ns,0.079654
xtc_eco2,max_delays_ns,6.172
xtc_eco2,period_ns,6.172
xtc_eco2,power_mw,78.1911
xtc_eco2,setup_slack_ns,0.195163
xtc_eco2,synth_cells,75073
xtc_eco2,timed_endpoints,35137
xtc_eco2,wire_length_um,7.35575e+06
xtc_spare,bench_cycles,26453
xtc_spare,bench_latency_cycles,1211
xtc_spare,bench_pixels_per_clock,1
xtc_spare,cell_area_um2,1.1182e+06
xtc_spare,core_area_um2,2.56778e+06
xtc_spare,die_area_um2,3.34263e+06
xtc_spare,excepted_endpoints,6
xtc_spare,exceptions,4
xtc_spare,hold_slack_ns,0.078514
xtc_spare,max_delays_ns,6.172
xtc_spare,period_ns,6.172
xtc_spare,power_mw,78.0836
xtc_spare,setup_slack_ns,0.196002
xtc_spare,synth_cells,74936
xtc_spare,timed_endpoints,35101
xtc_spare,wire_length_um,7.34353e+06
