name,figure,value
bvt,bench_cycles_per_block,2
bvt,bench_lookup_latency_cycles,6
bvt,bench_lookups_per_cycle,1
bvt,cell_area_um2,639620
bvt,core_area_um2,3.46188e+06
bvt,die_area_um2,3.61616e+06
bvt,excepted_endpoints,5216
bvt,exceptions,10
bvt,hold_slack_ns,0.019314
bvt,max_delays_ns,27
bvt,period_ns,7.407
bvt,power_mw,80.7539
bvt,setup_slack_ns,0.54208
bvt,synth_cells,22539
bvt,timed_endpoints,25615
bvt,wire_length_um,2.1727e+06
bvt_eco,bench_cycles_per_block,2
bvt_eco,bench_lookup_latency_cycles,6
bvt_eco,bench_lookups_per_cycle,1
bvt_eco,cell_area_um2,653893
bvt_eco,core_area_um2,3.46188e+06
bvt_eco,die_area_um2,3.61616e+06
bvt_eco,eco_changed_cells_pct,2.31518
bvt_eco,excepted_endpoints,5384
bvt_eco,exceptions,10
bvt_eco,hold_slack_ns,0.029518
bvt_eco,max_delays_ns,27
bvt_eco,period_ns,7.407
bvt_eco,power_mw,81.1368
bvt_eco,setup_slack_ns,0.563491
bvt_eco,synth_cells,22539
bvt_eco,timed_endpoints,25699
bvt_eco,wire_length_um,2.19995e+06
