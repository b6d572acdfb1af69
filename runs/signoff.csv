name,figure,value
cottbus_dpr,bench_latency_excess_cycles,31
cottbus_dpr,bench_pixels_per_kcycle,2000
cottbus_dpr,cell_area_um2,5972.58
cottbus_dpr,core_area_um2,22088.3
cottbus_dpr,die_area_um2,23474
cottbus_dpr,excepted_endpoints,0
cottbus_dpr,exceptions,2
cottbus_dpr,hold_slack_ns,0.006862
cottbus_dpr,period_ns,1.25
cottbus_dpr,power_mw,56.3039
cottbus_dpr,setup_slack_ns,0.107308
cottbus_dpr,synth_cells,33122
cottbus_dpr,timed_endpoints,33532
cottbus_dpr,wire_length_um,202289
cottbus_dpr_900,bench_latency_excess_cycles,31
cottbus_dpr_900,bench_pixels_per_kcycle,2000
cottbus_dpr_900,cell_area_um2,6361.9
cottbus_dpr_900,core_area_um2,22088.3
cottbus_dpr_900,die_area_um2,23474
cottbus_dpr_900,excepted_endpoints,0
cottbus_dpr_900,exceptions,2
cottbus_dpr_900,hold_slack_ns,0.015013
cottbus_dpr_900,period_ns,1.111
cottbus_dpr_900,power_mw,63.7054
cottbus_dpr_900,setup_slack_ns,0.030153
cottbus_dpr_900,synth_cells,34927
cottbus_dpr_900,timed_endpoints,33736
cottbus_dpr_900,wire_length_um,218575
cottbus_dpr_compact,bench_latency_excess_cycles,31
cottbus_dpr_compact,bench_pixels_per_kcycle,2000
cottbus_dpr_compact,cell_area_um2,6036.59
cottbus_dpr_compact,core_area_um2,17555.5
cottbus_dpr_compact,die_area_um2,18757.4
cottbus_dpr_compact,excepted_endpoints,0
cottbus_dpr_compact,exceptions,2
cottbus_dpr_compact,hold_slack_ns,0.005586
cottbus_dpr_compact,period_ns,1.25
cottbus_dpr_compact,power_mw,56.2468
cottbus_dpr_compact,setup_slack_ns,0.030276
cottbus_dpr_compact,synth_cells,33155
cottbus_dpr_compact,timed_endpoints,33736
cottbus_dpr_compact,wire_length_um,189793
cottbus_dpr_eco1,bench_latency_excess_cycles,31
cottbus_dpr_eco1,bench_pixels_per_kcycle,2000
cottbus_dpr_eco1,cell_area_um2,6009.1
cottbus_dpr_eco1,core_area_um2,22088.3
cottbus_dpr_eco1,die_area_um2,23474
cottbus_dpr_eco1,excepted_endpoints,0
cottbus_dpr_eco1,exceptions,2
cottbus_dpr_eco1,hold_slack_ns,0.006862
cottbus_dpr_eco1,period_ns,1.25
cottbus_dpr_eco1,power_mw,56.3633
cottbus_dpr_eco1,setup_slack_ns,0.107296
cottbus_dpr_eco1,synth_cells,33021
cottbus_dpr_eco1,timed_endpoints,33716
cottbus_dpr_eco1,wire_length_um,206057
cottbus_dpr_eco2,bench_latency_excess_cycles,31
cottbus_dpr_eco2,bench_pixels_per_kcycle,2000
cottbus_dpr_eco2,cell_area_um2,6076.65
cottbus_dpr_eco2,core_area_um2,22088.3
cottbus_dpr_eco2,die_area_um2,23474
cottbus_dpr_eco2,excepted_endpoints,0
cottbus_dpr_eco2,exceptions,2
cottbus_dpr_eco2,hold_slack_ns,0.006861
cottbus_dpr_eco2,period_ns,1.25
cottbus_dpr_eco2,power_mw,56.346
cottbus_dpr_eco2,setup_slack_ns,0.107295
cottbus_dpr_eco2,synth_cells,33155
cottbus_dpr_eco2,timed_endpoints,33720
cottbus_dpr_eco2,wire_length_um,207097
cottbus_dpr_low_power,bench_latency_excess_cycles,31
cottbus_dpr_low_power,bench_pixels_per_kcycle,2000
cottbus_dpr_low_power,cell_area_um2,6046.87
cottbus_dpr_low_power,core_area_um2,17555.5
cottbus_dpr_low_power,die_area_um2,18757.4
cottbus_dpr_low_power,excepted_endpoints,0
cottbus_dpr_low_power,exceptions,2
cottbus_dpr_low_power,hold_slack_ns,0.009706
cottbus_dpr_low_power,period_ns,1.25
cottbus_dpr_low_power,power_mw,49.7961
cottbus_dpr_low_power,setup_slack_ns,0.032611
cottbus_dpr_low_power,synth_cells,33277
cottbus_dpr_low_power,timed_endpoints,33750
cottbus_dpr_low_power,wire_length_um,193058
cottbus_dpr_spares,bench_latency_excess_cycles,31
cottbus_dpr_spares,bench_pixels_per_kcycle,2000
cottbus_dpr_spares,cell_area_um2,6076.65
cottbus_dpr_spares,core_area_um2,22088.3
cottbus_dpr_spares,die_area_um2,23474
cottbus_dpr_spares,excepted_endpoints,0
cottbus_dpr_spares,exceptions,2
cottbus_dpr_spares,hold_slack_ns,0.006861
cottbus_dpr_spares,period_ns,1.25
cottbus_dpr_spares,power_mw,56.3643
cottbus_dpr_spares,setup_slack_ns,0.107295
cottbus_dpr_spares,synth_cells,33021
cottbus_dpr_spares,timed_endpoints,33716
cottbus_dpr_spares,wire_length_um,206613
cottbus_dpr_wide,bench_latency_excess_cycles,31
cottbus_dpr_wide,bench_pixels_per_kcycle,2000
cottbus_dpr_wide,cell_area_um2,6438.51
cottbus_dpr_wide,core_area_um2,23067.7
cottbus_dpr_wide,die_area_um2,24408.3
cottbus_dpr_wide,excepted_endpoints,0
cottbus_dpr_wide,exceptions,2
cottbus_dpr_wide,hold_slack_ns,0.007921
cottbus_dpr_wide,period_ns,1.25
cottbus_dpr_wide,power_mw,66.2924
cottbus_dpr_wide,setup_slack_ns,0.030994
cottbus_dpr_wide,synth_cells,35020
cottbus_dpr_wide,timed_endpoints,37138
cottbus_dpr_wide,wire_length_um,244099
