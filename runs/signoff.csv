name,figure,value
bvt,bench_cycles_per_block,2
bvt,bench_lookup_latency_cycles,6
bvt,bench_lookups_per_cycle,1
bvt,cell_area_um2,641507
bvt,core_area_um2,3.46188e+06
bvt,die_area_um2,3.61616e+06
bvt,excepted_endpoints,5206
bvt,exceptions,10
bvt,hold_slack_ns,0.021562
bvt,max_delays_ns,27
bvt,period_ns,7.407
bvt,power_mw,80.8743
bvt,setup_slack_ns,0.174839
bvt,synth_cells,22552
bvt,timed_endpoints,25605
bvt,wire_length_um,2.1838e+06
bvt_eco,bench_cycles_per_block,2
bvt_eco,bench_lookup_latency_cycles,6
bvt_eco,bench_lookups_per_cycle,1
bvt_eco,cell_area_um2,648911
bvt_eco,core_area_um2,3.46188e+06
bvt_eco,die_area_um2,3.61616e+06
bvt_eco,eco_changed_cells_pct,2.13355
bvt_eco,excepted_endpoints,5284
bvt_eco,exceptions,10
bvt_eco,hold_slack_ns,0.025835
bvt_eco,max_delays_ns,27
bvt_eco,period_ns,7.407
bvt_eco,power_mw,81.0886
bvt_eco,setup_slack_ns,0.123622
bvt_eco,synth_cells,22373
bvt_eco,timed_endpoints,25644
bvt_eco,wire_length_um,2.18534e+06
