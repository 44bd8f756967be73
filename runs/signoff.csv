name,figure,value
hsc,bench_flag_event_apb_cycles,176
hsc,bench_flag_same_cycle_writes,1
hsc,bench_paced_samples_per_kcycle,169
hsc,bench_samples_per_kcycle,390
hsc,bench_tile_cycles,8380
hsc,cell_area_um2,512568
hsc,core_area_um2,5.21452e+06
hsc,die_area_um2,5.31424e+06
hsc,excepted_endpoints,10178
hsc,exceptions,12
hsc,hold_slack_ns,0.107544
hsc,max_delays_ns,53.333
hsc,period_ns,13.333
hsc,power_mw,114.183
hsc,setup_slack_ns,1.49606
hsc,synth_cells,28817
hsc,timed_endpoints,52320
hsc,wire_length_um,2.65331e+06
hsc_flag_irq,bench_flag_event_apb_cycles,176
hsc_flag_irq,bench_flag_same_cycle_writes,1
hsc_flag_irq,bench_paced_samples_per_kcycle,169
hsc_flag_irq,bench_samples_per_kcycle,390
hsc_flag_irq,bench_tile_cycles,8380
hsc_flag_irq,cell_area_um2,519743
hsc_flag_irq,core_area_um2,5.21452e+06
hsc_flag_irq,die_area_um2,5.31424e+06
hsc_flag_irq,excepted_endpoints,10504
hsc_flag_irq,exceptions,12
hsc_flag_irq,hold_slack_ns,0.108336
hsc_flag_irq,max_delays_ns,53.333
hsc_flag_irq,period_ns,13.333
hsc_flag_irq,power_mw,123.121
hsc_flag_irq,setup_slack_ns,1.35904
hsc_flag_irq,synth_cells,28817
hsc_flag_irq,timed_endpoints,52646
hsc_flag_irq,wire_length_um,2.87295e+06
hsc_halt_on_error,bench_flag_event_apb_cycles,176
hsc_halt_on_error,bench_flag_same_cycle_writes,1
hsc_halt_on_error,bench_paced_samples_per_kcycle,169
hsc_halt_on_error,bench_samples_per_kcycle,390
hsc_halt_on_error,bench_tile_cycles,8380
hsc_halt_on_error,cell_area_um2,512568
hsc_halt_on_error,core_area_um2,5.21452e+06
hsc_halt_on_error,die_area_um2,5.31424e+06
hsc_halt_on_error,excepted_endpoints,10180
hsc_halt_on_error,exceptions,12
hsc_halt_on_error,hold_slack_ns,0.105408
hsc_halt_on_error,max_delays_ns,53.333
hsc_halt_on_error,period_ns,13.333
hsc_halt_on_error,power_mw,114.187
hsc_halt_on_error,setup_slack_ns,1.49606
hsc_halt_on_error,synth_cells,28774
hsc_halt_on_error,timed_endpoints,52326
hsc_halt_on_error,wire_length_um,2.65569e+06
