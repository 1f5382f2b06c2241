name,figure,value
xbar_tile,bench_control_wait_max,8
xbar_tile,bench_cycles,4813
xbar_tile,bench_full_load_flits_per_kcycle,493
xbar_tile,bench_full_load_queue_max,11
xbar_tile,bench_port_flits_per_kcycle,627
xbar_tile,bench_power_from_ns,2663
xbar_tile,bench_power_to_ns,4663
xbar_tile,cell_area_um2,3975.85
xbar_tile,core_area_um2,5609.92
xbar_tile,die_area_um2,5938.38
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,5
xbar_tile,hold_slack_ns,0.008361
xbar_tile,period_ns,1
xbar_tile,power_mw,8.57945
xbar_tile,setup_slack_ns,0.202312
xbar_tile,synth_cells,17245
xbar_tile,timed_endpoints,34500
xbar_tile,wire_length_um,152358
