name,figure,value
rbt_tile,bench_node_tests_per_kcycle,500
rbt_tile,cell_area_um2,10175
rbt_tile,core_area_um2,12688.1
rbt_tile,die_area_um2,13035
rbt_tile,excepted_endpoints,0
rbt_tile,exceptions,2
rbt_tile,hold_slack_ns,0.006234
rbt_tile,period_ns,1
rbt_tile,power_mw,30.5963
rbt_tile,setup_slack_ns,0.009135
rbt_tile,synth_cells,64245
rbt_tile,timed_endpoints,41668
rbt_tile,wire_length_um,330525
rbt_top,bench_node_tests_per_kcycle,4000
rbt_top,bench_random_node_tests_per_kcycle,2642
rbt_top,bench_workload_window_end_ns,9586
rbt_top,bench_workload_window_start_ns,2917
rbt_top,cell_area_um2,21946.3
rbt_top,core_area_um2,228518
rbt_top,die_area_um2,230793
rbt_top,excepted_endpoints,0
rbt_top,exceptions,2
rbt_top,hold_slack_ns,-0.007993
rbt_top,period_ns,1
rbt_top,power_mw,411.312
rbt_top,setup_slack_ns,-0.010401
rbt_top,synth_cells,125254
rbt_top,timed_endpoints,113806
rbt_top,wire_length_um,2.38372e+06
