name,figure,value
tsched_part,bench_departures_per_kcycle,1000
tsched_part,bench_insert_cycles,9
tsched_part,cell_area_um2,6116.24
tsched_part,core_area_um2,14490.2
tsched_part,die_area_um2,15017.4
tsched_part,excepted_endpoints,0
tsched_part,exceptions,1
tsched_part,hold_slack_ns,0.009563
tsched_part,period_ns,1.111
tsched_part,power_mw,39.6065
tsched_part,setup_slack_ns,0.0015
tsched_part,synth_cells,43525
tsched_part,timed_endpoints,29954
tsched_part,wire_length_um,233586
tsched_part_eco,bench_departures_per_kcycle,1000
tsched_part_eco,bench_insert_cycles,9
tsched_part_eco,cell_area_um2,6132.57
tsched_part_eco,core_area_um2,14490.2
tsched_part_eco,die_area_um2,15017.4
tsched_part_eco,eco_cells,359
tsched_part_eco,excepted_endpoints,0
tsched_part_eco,exceptions,1
tsched_part_eco,hold_slack_ns,0.007649
tsched_part_eco,period_ns,1.111
tsched_part_eco,power_mw,39.2222
tsched_part_eco,setup_slack_ns,0.000596
tsched_part_eco,synth_cells,44129
tsched_part_eco,timed_endpoints,29954
tsched_part_eco,wire_length_um,236541
tsched_top,bench_departures_per_kcycle,1000
tsched_top,bench_insert_cycles,9
tsched_top,cell_area_um2,4628.89
tsched_top,core_area_um2,134165
tsched_top,die_area_um2,135919
tsched_top,excepted_endpoints,0
tsched_top,exceptions,1
tsched_top,hold_slack_ns,-0.002813
tsched_top,period_ns,1.111
tsched_top,power_mw,227.897
tsched_top,setup_slack_ns,-0.0898
tsched_top,synth_cells,28215
tsched_top,timed_endpoints,29508
tsched_top,wire_length_um,414309
tsched_top_eco,bench_departures_per_kcycle,1000
tsched_top_eco,bench_insert_cycles,9
tsched_top_eco,cell_area_um2,4628.89
tsched_top_eco,core_area_um2,134165
tsched_top_eco,die_area_um2,135919
tsched_top_eco,eco_cells,0
tsched_top_eco,excepted_endpoints,0
tsched_top_eco,exceptions,1
tsched_top_eco,hold_slack_ns,-0.002993
tsched_top_eco,period_ns,1.111
tsched_top_eco,power_mw,226.361
tsched_top_eco,setup_slack_ns,-0.089547
tsched_top_eco,synth_cells,28215
tsched_top_eco,timed_endpoints,29508
tsched_top_eco,wire_length_um,414309
