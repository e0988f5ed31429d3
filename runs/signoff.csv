name,figure,value
acl_slice,bench_idle_end_ns,15090.5
acl_slice,bench_idle_start_ns,12092.5
acl_slice,bench_latency_cycles,8
acl_slice,bench_sustained_lookups_per_cycle,1
acl_slice,bench_virus_end_ns,17358.5
acl_slice,bench_virus_start_ns,13271.5
acl_slice,bench_workload_end_ns,23838.5
acl_slice,bench_workload_start_ns,19751.5
acl_slice,cell_area_um2,5898.44
acl_slice,core_area_um2,82865.4
acl_slice,die_area_um2,84131.6
acl_slice,excepted_endpoints,2236
acl_slice,exceptions,12
acl_slice,hold_slack_ns,0.008559
acl_slice,max_delays_ns,1
acl_slice,period_ns,1
acl_slice,power_mw,139.235
acl_slice,setup_slack_ns,0.127241
acl_slice,synth_cells,27903
acl_slice,timed_endpoints,36930
acl_slice,wire_length_um,924373
