name,figure,value
hsc,bench_flag_event_apb_cycles,147
hsc,bench_flag_same_cycle_writes,1
hsc,bench_paced_samples_per_kcycle,169
hsc,bench_samples_per_kcycle,390
hsc,bench_tile_cycles,8380
hsc,cell_area_um2,508595
hsc,core_area_um2,5.21452e+06
hsc,die_area_um2,5.31424e+06
hsc,excepted_endpoints,10166
hsc,exceptions,12
hsc,hold_slack_ns,0.116763
hsc,max_delays_ns,51.111
hsc,period_ns,11.111
hsc,power_mw,123.543
hsc,setup_slack_ns,0.481739
hsc,synth_cells,29324
hsc,timed_endpoints,49624
hsc,wire_length_um,2.88001e+06
