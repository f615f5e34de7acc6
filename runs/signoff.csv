name,figure,value
diorite_mld,bench_power_from_ns,23891.9
diorite_mld,bench_power_to_ns,36391.9
diorite_mld,bench_re_cycles,15
diorite_mld,cell_area_um2,13585.9
diorite_mld,core_area_um2,48874.4
diorite_mld,die_area_um2,50823
diorite_mld,excepted_endpoints,4708
diorite_mld,exceptions,6
diorite_mld,hold_slack_ns,0.020725
diorite_mld,max_delays_ns,1.25
diorite_mld,period_ns,1.25
diorite_mld,power_mw,65.1041
diorite_mld,setup_slack_ns,0.025709
diorite_mld,synth_cells,88195
diorite_mld,timed_endpoints,105184
diorite_mld,wire_length_um,558977
