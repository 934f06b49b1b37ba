name,figure,value
vence_gmc,bench_gapped_pixels_per_cycle,0.7998
vence_gmc,bench_latency_cycles,45
vence_gmc,bench_pixels_per_cycle,0.7964
vence_gmc,bench_stall_ratio,1.0482
vence_gmc,cell_area_um2,10887.1
vence_gmc,core_area_um2,28846.7
vence_gmc,die_area_um2,30831
vence_gmc,excepted_endpoints,0
vence_gmc,exceptions,5
vence_gmc,hold_slack_ns,0.010646
vence_gmc,period_ns,0.889
vence_gmc,power_mw,74.0236
vence_gmc,setup_slack_ns,0.027276
vence_gmc,synth_cells,59856
vence_gmc,timed_endpoints,92596
vence_gmc,wire_length_um,418579
vence_gmc-eco,bench_gapped_pixels_per_cycle,0.7998
vence_gmc-eco,bench_latency_cycles,45
vence_gmc-eco,bench_pixels_per_cycle,0.7964
vence_gmc-eco,bench_stall_ratio,1.0482
vence_gmc-eco,cell_area_um2,10887.1
vence_gmc-eco,core_area_um2,28846.7
vence_gmc-eco,die_area_um2,30831
vence_gmc-eco,excepted_endpoints,0
vence_gmc-eco,exceptions,5
vence_gmc-eco,hold_slack_ns,0.010959
vence_gmc-eco,period_ns,0.889
vence_gmc-eco,power_mw,74.0247
vence_gmc-eco,setup_slack_ns,0.027528
vence_gmc-eco,synth_cells,60402
vence_gmc-eco,timed_endpoints,92602
vence_gmc-eco,wire_length_um,419143
