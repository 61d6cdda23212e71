name,figure,value
bsu,bench_cycles_per_pixel,32
bsu,bench_workload_end_ns,85391.4
bsu,bench_workload_start_ns,52050
bsu,cell_area_um2,10015.9
bsu,core_area_um2,40068.8
bsu,die_area_um2,40956.4
bsu,excepted_endpoints,5344
bsu,exceptions,12
bsu,hold_slack_ns,-0.000624
bsu,max_delays_ns,5.8138
bsu,period_ns,0.8138
bsu,power_mw,228.262
bsu,setup_slack_ns,-0.007962
bsu,synth_cells,54192
bsu,timed_endpoints,53346
bsu,wire_length_um,501781
