name,figure,value
bsu,bench_cycles_per_pixel,32
bsu,bench_workload_end_ns,85391.4
bsu,bench_workload_start_ns,52050
bsu,cell_area_um2,9610.14
bsu,core_area_um2,40068.8
bsu,die_area_um2,40956.4
bsu,excepted_endpoints,4702
bsu,exceptions,12
bsu,hold_slack_ns,0.005024
bsu,max_delays_ns,5.8138
bsu,period_ns,0.8138
bsu,power_mw,149.975
bsu,setup_slack_ns,0.010038
bsu,synth_cells,54239
bsu,timed_endpoints,50222
bsu,wire_length_um,524485
bsu_eco1,bench_cycles_per_pixel,32
bsu_eco1,bench_workload_end_ns,85391.4
bsu_eco1,bench_workload_start_ns,52050
bsu_eco1,cell_area_um2,9689.82
bsu_eco1,core_area_um2,40068.8
bsu_eco1,die_area_um2,40956.4
bsu_eco1,excepted_endpoints,5342
bsu_eco1,exceptions,12
bsu_eco1,hold_slack_ns,0.00171
bsu_eco1,max_delays_ns,5.8138
bsu_eco1,period_ns,0.8138
bsu_eco1,power_mw,228.348
bsu_eco1,setup_slack_ns,0.010519
bsu_eco1,synth_cells,54162
bsu_eco1,timed_endpoints,53338
bsu_eco1,wire_length_um,535238
