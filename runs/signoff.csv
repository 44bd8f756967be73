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
hsc_compact,bench_flag_event_apb_cycles,147
hsc_compact,bench_flag_same_cycle_writes,1
hsc_compact,bench_paced_samples_per_kcycle,169
hsc_compact,bench_samples_per_kcycle,390
hsc_compact,bench_tile_cycles,8380
hsc_compact,cell_area_um2,495727
hsc_compact,core_area_um2,3.97536e+06
hsc_compact,die_area_um2,4.062e+06
hsc_compact,excepted_endpoints,10154
hsc_compact,exceptions,12
hsc_compact,hold_slack_ns,0.093158
hsc_compact,max_delays_ns,51.111
hsc_compact,period_ns,11.111
hsc_compact,power_mw,121.961
hsc_compact,setup_slack_ns,1.22341
hsc_compact,synth_cells,29324
hsc_compact,timed_endpoints,49612
hsc_compact,wire_length_um,2.5657e+06
hsc_compact_cycles_max,bench_flag_event_apb_cycles,147
hsc_compact_cycles_max,bench_flag_same_cycle_writes,1
hsc_compact_cycles_max,bench_paced_samples_per_kcycle,169
hsc_compact_cycles_max,bench_samples_per_kcycle,390
hsc_compact_cycles_max,bench_tile_cycles,8380
hsc_compact_cycles_max,cell_area_um2,495727
hsc_compact_cycles_max,core_area_um2,3.97536e+06
hsc_compact_cycles_max,die_area_um2,4.062e+06
hsc_compact_cycles_max,excepted_endpoints,10166
hsc_compact_cycles_max,exceptions,12
hsc_compact_cycles_max,hold_slack_ns,0.093158
hsc_compact_cycles_max,max_delays_ns,51.111
hsc_compact_cycles_max,period_ns,11.111
hsc_compact_cycles_max,power_mw,121.981
hsc_compact_cycles_max,setup_slack_ns,1.22341
hsc_compact_cycles_max,synth_cells,29246
hsc_compact_cycles_max,timed_endpoints,49636
hsc_compact_cycles_max,wire_length_um,2.5677e+06
hsc_cycles_max,bench_flag_event_apb_cycles,147
hsc_cycles_max,bench_flag_same_cycle_writes,1
hsc_cycles_max,bench_paced_samples_per_kcycle,169
hsc_cycles_max,bench_samples_per_kcycle,390
hsc_cycles_max,bench_tile_cycles,8380
hsc_cycles_max,cell_area_um2,508595
hsc_cycles_max,core_area_um2,5.21452e+06
hsc_cycles_max,die_area_um2,5.31424e+06
hsc_cycles_max,excepted_endpoints,10178
hsc_cycles_max,exceptions,12
hsc_cycles_max,hold_slack_ns,0.116763
hsc_cycles_max,max_delays_ns,51.111
hsc_cycles_max,period_ns,11.111
hsc_cycles_max,power_mw,123.562
hsc_cycles_max,setup_slack_ns,0.431781
hsc_cycles_max,synth_cells,29246
hsc_cycles_max,timed_endpoints,49648
hsc_cycles_max,wire_length_um,2.88154e+06
