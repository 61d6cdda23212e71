name,figure,value
bsu,bench_cycles_per_pixel,32
bsu,bench_workload_end_ns,85391.4
bsu,bench_workload_start_ns,52050
bsu,cell_area_um2,9686.73
bsu,core_area_um2,40068.8
bsu,die_area_um2,40956.4
bsu,excepted_endpoints,5342
bsu,exceptions,12
bsu,hold_slack_ns,0.001637
bsu,max_delays_ns,5.8138
bsu,period_ns,0.8138
bsu,power_mw,228.346
bsu,setup_slack_ns,0.010519
bsu,synth_cells,54192
bsu,timed_endpoints,53338
bsu,wire_length_um,532728
