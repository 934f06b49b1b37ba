name,figure,value
vence_gmc,bench_gapped_pixels_per_cycle,0.7998
vence_gmc,bench_latency_cycles,45
vence_gmc,bench_pixels_per_cycle,0.7964
vence_gmc,bench_stall_ratio,1.0482
vence_gmc,cell_area_um2,10545.1
vence_gmc,core_area_um2,28846.7
vence_gmc,die_area_um2,30831
vence_gmc,excepted_endpoints,0
vence_gmc,exceptions,5
vence_gmc,hold_slack_ns,0.010449
vence_gmc,period_ns,0.889
vence_gmc,power_mw,73.1282
vence_gmc,setup_slack_ns,0.103529
vence_gmc,synth_cells,57110
vence_gmc,timed_endpoints,94682
vence_gmc,wire_length_um,480852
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
vence_gmc_e3,bench_gapped_pixels_per_cycle,0.5997
vence_gmc_e3,bench_latency_cycles,45
vence_gmc_e3,bench_pixels_per_cycle,0.5981
vence_gmc_e3,bench_stall_ratio,1.105
vence_gmc_e3,cell_area_um2,8328.59
vence_gmc_e3,core_area_um2,22919.8
vence_gmc_e3,die_area_um2,24696.9
vence_gmc_e3,excepted_endpoints,0
vence_gmc_e3,exceptions,5
vence_gmc_e3,hold_slack_ns,0.010732
vence_gmc_e3,period_ns,0.889
vence_gmc_e3,power_mw,57.5022
vence_gmc_e3,setup_slack_ns,0.033439
vence_gmc_e3,synth_cells,46638
vence_gmc_e3,timed_endpoints,78371
vence_gmc_e3,wire_length_um,356082
vence_gmc_fast,bench_gapped_pixels_per_cycle,0.7998
vence_gmc_fast,bench_latency_cycles,45
vence_gmc_fast,bench_pixels_per_cycle,0.7964
vence_gmc_fast,bench_stall_ratio,1.0482
vence_gmc_fast,cell_area_um2,10545.1
vence_gmc_fast,core_area_um2,28846.7
vence_gmc_fast,die_area_um2,30831
vence_gmc_fast,excepted_endpoints,0
vence_gmc_fast,exceptions,5
vence_gmc_fast,hold_slack_ns,0.010449
vence_gmc_fast,period_ns,0.8
vence_gmc_fast,power_mw,81.1929
vence_gmc_fast,setup_slack_ns,0.014529
vence_gmc_fast,synth_cells,57110
vence_gmc_fast,timed_endpoints,94682
vence_gmc_fast,wire_length_um,480852
