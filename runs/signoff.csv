name,figure,value
rbt_tile,bench_node_tests_per_kcycle,500
rbt_tile,cell_area_um2,8793.78
rbt_tile,core_area_um2,12688.1
rbt_tile,die_area_um2,13035
rbt_tile,excepted_endpoints,0
rbt_tile,exceptions,2
rbt_tile,hold_slack_ns,-0
rbt_tile,period_ns,1
rbt_tile,power_mw,28.2879
rbt_tile,setup_slack_ns,0.006291
rbt_tile,synth_cells,57568
rbt_tile,timed_endpoints,35780
rbt_tile,wire_length_um,296736
