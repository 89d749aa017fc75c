name,figure,value
lsu-func,bench_drains_per_cycle,1
lsu-func,bench_load_hit_cycles,4
lsu-func,bench_loads_per_cycle,1
lsu-func,bench_shift_end_ns,1415
lsu-func,bench_shift_start_ns,415
lsu-func,bench_workload_end_ns,6679.68
lsu-func,bench_workload_start_ns,6649.1
lsu-func,cell_area_um2,7854.71
lsu-func,core_area_um2,16620.8
lsu-func,die_area_um2,17353.8
lsu-func,excepted_endpoints,78
lsu-func,exceptions,12
lsu-func,hold_slack_ns,-0.065401
lsu-func,max_delays_ns,13.676
lsu-func,period_ns,1.176
lsu-func,power_mw,52.9296
lsu-func,setup_slack_ns,-0.385599
lsu-func,synth_cells,43944
lsu-func,timed_endpoints,54962
lsu-func,wire_length_um,522604
