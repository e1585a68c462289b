name,figure,value
bvt,bench_cycles_per_block,2
bvt,bench_lookup_latency_cycles,6
bvt,bench_lookups_per_cycle,1
bvt,cell_area_um2,591170
bvt,core_area_um2,3.48581e+06
bvt,die_area_um2,3.6504e+06
bvt,excepted_endpoints,4590
bvt,exceptions,10
bvt,hold_slack_ns,0.038886
bvt,max_delays_ns,27
bvt,period_ns,7.407
bvt,power_mw,91.8129
bvt,setup_slack_ns,-0.525135
bvt,synth_cells,23639
bvt,timed_endpoints,23491
bvt,wire_length_um,2.05822e+06
