name,figure,value
diorite_mld,bench_power_from_ns,25361.9
diorite_mld,bench_power_to_ns,37861.9
diorite_mld,bench_re_cycles,15
diorite_mld,cell_area_um2,12308.4
diorite_mld,core_area_um2,46246.7
diorite_mld,die_area_um2,48142.6
diorite_mld,excepted_endpoints,4684
diorite_mld,exceptions,7
diorite_mld,hold_slack_ns,0.02042
diorite_mld,max_delays_ns,1.25
diorite_mld,period_ns,1.25
diorite_mld,power_mw,65.1943
diorite_mld,setup_slack_ns,0.032586
diorite_mld,synth_cells,77285
diorite_mld,timed_endpoints,110208
diorite_mld,wire_length_um,510293
diorite_mld_eco1,bench_power_from_ns,25361.9
diorite_mld_eco1,bench_power_to_ns,37861.9
diorite_mld_eco1,bench_re_cycles,15
diorite_mld_eco1,cell_area_um2,12403.2
diorite_mld_eco1,core_area_um2,46246.7
diorite_mld_eco1,die_area_um2,48142.6
diorite_mld_eco1,excepted_endpoints,4684
diorite_mld_eco1,exceptions,7
diorite_mld_eco1,hold_slack_ns,0.016693
diorite_mld_eco1,max_delays_ns,1.25
diorite_mld_eco1,period_ns,1.25
diorite_mld_eco1,power_mw,65.1977
diorite_mld_eco1,setup_slack_ns,0.032596
diorite_mld_eco1,synth_cells,76936
diorite_mld_eco1,timed_endpoints,110208
diorite_mld_eco1,wire_length_um,511700
