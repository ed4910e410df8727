name,figure,value
brolga_ple,bench_capacity_end_ns,39792
brolga_ple,bench_capacity_start_ns,23728
brolga_ple,bench_descriptors_per_us,62.5
brolga_ple,bench_latency_cycles,8
brolga_ple,bench_peak_end_ns,75184
brolga_ple,bench_peak_start_ns,39792
brolga_ple,cell_area_um2,880771
brolga_ple,core_area_um2,3.49576e+06
brolga_ple,die_area_um2,3.57892e+06
brolga_ple,excepted_endpoints,23614
brolga_ple,exceptions,17
brolga_ple,hold_slack_ns,0.019806
brolga_ple,max_delays_ns,8
brolga_ple,period_ns,8
brolga_ple,power_mw,126.568
brolga_ple,setup_slack_ns,0.129291
brolga_ple,synth_cells,36253
brolga_ple,timed_endpoints,77309
brolga_ple,wire_length_um,4.34192e+06
