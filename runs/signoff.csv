name,figure,value
diorite_mld,bench_power_from_ns,25361.9
diorite_mld,bench_power_to_ns,37861.9
diorite_mld,bench_re_cycles,15
diorite_mld,cell_area_um2,11401.2
diorite_mld,core_area_um2,44826.4
diorite_mld,die_area_um2,46693.3
diorite_mld,excepted_endpoints,4716
diorite_mld,exceptions,6
diorite_mld,hold_slack_ns,0.020592
diorite_mld,max_delays_ns,1.25
diorite_mld,period_ns,1.25
diorite_mld,power_mw,65.3164
diorite_mld,setup_slack_ns,0.030596
diorite_mld,synth_cells,73248
diorite_mld,timed_endpoints,91408
diorite_mld,wire_length_um,426492
