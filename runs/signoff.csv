name,figure,value
lsu-cross-forward,bench_drains_per_cycle,1
lsu-cross-forward,bench_load_hit_cycles,4
lsu-cross-forward,bench_loads_per_cycle,1
lsu-cross-forward,bench_shift_end_ns,1417.5
lsu-cross-forward,bench_shift_start_ns,417.5
lsu-cross-forward,bench_workload_end_ns,6680.86
lsu-cross-forward,bench_workload_start_ns,6650.28
lsu-cross-forward,cell_area_um2,8074.11
lsu-cross-forward,core_area_um2,16620.8
lsu-cross-forward,die_area_um2,17353.8
lsu-cross-forward,excepted_endpoints,70
lsu-cross-forward,exceptions,12
lsu-cross-forward,hold_slack_ns,0.00193
lsu-cross-forward,max_delays_ns,13.676
lsu-cross-forward,period_ns,1.176
lsu-cross-forward,power_mw,51.3031
lsu-cross-forward,setup_slack_ns,0.002424
lsu-cross-forward,synth_cells,43928
lsu-cross-forward,timed_endpoints,55565
lsu-cross-forward,wire_length_um,468673
lsu-eco,bench_drains_per_cycle,1
lsu-eco,bench_load_hit_cycles,4
lsu-eco,bench_loads_per_cycle,1
lsu-eco,bench_shift_end_ns,1417.5
lsu-eco,bench_shift_start_ns,417.5
lsu-eco,bench_workload_end_ns,6680.86
lsu-eco,bench_workload_start_ns,6650.28
lsu-eco,cell_area_um2,8074.11
lsu-eco,core_area_um2,16620.8
lsu-eco,die_area_um2,17353.8
lsu-eco,excepted_endpoints,70
lsu-eco,exceptions,12
lsu-eco,hold_slack_ns,0.001928
lsu-eco,max_delays_ns,13.676
lsu-eco,period_ns,1.176
lsu-eco,power_mw,51.3025
lsu-eco,setup_slack_ns,0.002425
lsu-eco,synth_cells,43839
lsu-eco,timed_endpoints,55562
lsu-eco,wire_length_um,467972
lsu-func,bench_drains_per_cycle,1
lsu-func,bench_load_hit_cycles,4
lsu-func,bench_loads_per_cycle,1
lsu-func,bench_shift_end_ns,1417.5
lsu-func,bench_shift_start_ns,417.5
lsu-func,bench_workload_end_ns,12956.6
lsu-func,bench_workload_start_ns,12940.1
lsu-func,cell_area_um2,7988.51
lsu-func,core_area_um2,16620.8
lsu-func,die_area_um2,17353.8
lsu-func,excepted_endpoints,72
lsu-func,exceptions,13
lsu-func,hold_slack_ns,0.001055
lsu-func,max_delays_ns,14.176
lsu-func,period_ns,1.176
lsu-func,power_mw,58.3248
lsu-func,setup_slack_ns,0.007272
lsu-func,synth_cells,43702
lsu-func,timed_endpoints,55540
lsu-func,wire_length_um,453900
