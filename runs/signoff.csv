name,figure,value
brolga_ple,bench_descriptors_per_us,62.5
brolga_ple,bench_latency_cycles,8
brolga_ple,bench_peak_end_ns,75184
brolga_ple,bench_peak_start_ns,39792
brolga_ple,cell_area_um2,775019
brolga_ple,core_area_um2,3.69394e+06
brolga_ple,die_area_um2,3.77938e+06
brolga_ple,excepted_endpoints,27230
brolga_ple,exceptions,17
brolga_ple,hold_slack_ns,-0.085282
brolga_ple,max_delays_ns,8
brolga_ple,period_ns,8
brolga_ple,power_mw,80.0437
brolga_ple,setup_slack_ns,-1.5072
brolga_ple,synth_cells,37960
brolga_ple,timed_endpoints,74814
brolga_ple,wire_length_um,4.63615e+06
