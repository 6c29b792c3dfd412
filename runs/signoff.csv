name,figure,value
hatvan_trs,bench_filter_cycles,2404
hatvan_trs,bench_lanes,2
hatvan_trs,bench_reset_recovery_cycles,14
hatvan_trs,bench_symbol_cycles,14904
hatvan_trs,cell_area_um2,16433.6
hatvan_trs,core_area_um2,34047.7
hatvan_trs,die_area_um2,36028.2
hatvan_trs,excepted_endpoints,466
hatvan_trs,exceptions,22
hatvan_trs,hold_slack_ns,0.009135
hatvan_trs,max_delays_ns,17.6837
hatvan_trs,period_ns,1.111
hatvan_trs,power_mw,86.0129
hatvan_trs,setup_slack_ns,0.032611
hatvan_trs,symbol_cycles_times_lanes,29808
hatvan_trs,synth_cells,81235
hatvan_trs,timed_endpoints,79274
hatvan_trs,wire_length_um,663965
hatvan_trs_1ghz,bench_filter_cycles,2403
hatvan_trs_1ghz,bench_lanes,2
hatvan_trs_1ghz,bench_reset_recovery_cycles,14
hatvan_trs_1ghz,bench_symbol_cycles,14904
hatvan_trs_1ghz,cell_area_um2,17518.3
hatvan_trs_1ghz,core_area_um2,34047.7
hatvan_trs_1ghz,die_area_um2,36028.2
hatvan_trs_1ghz,excepted_endpoints,466
hatvan_trs_1ghz,exceptions,22
hatvan_trs_1ghz,hold_slack_ns,0.008964
hatvan_trs_1ghz,max_delays_ns,17.5173
hatvan_trs_1ghz,period_ns,1
hatvan_trs_1ghz,power_mw,96.102
hatvan_trs_1ghz,setup_slack_ns,0.020569
hatvan_trs_1ghz,symbol_cycles_times_lanes,29808
hatvan_trs_1ghz,synth_cells,81235
hatvan_trs_1ghz,timed_endpoints,79274
hatvan_trs_1ghz,wire_length_um,686795
hatvan_trs_b0,bench_filter_cycles,2404
hatvan_trs_b0,bench_lanes,2
hatvan_trs_b0,bench_reset_recovery_cycles,14
hatvan_trs_b0,bench_symbol_cycles,14904
hatvan_trs_b0,cell_area_um2,16440.7
hatvan_trs_b0,changed_cells_pct,0.0907814
hatvan_trs_b0,core_area_um2,34047.7
hatvan_trs_b0,die_area_um2,36028.2
hatvan_trs_b0,excepted_endpoints,466
hatvan_trs_b0,exceptions,22
hatvan_trs_b0,hold_slack_ns,0.005807
hatvan_trs_b0,max_delays_ns,17.6837
hatvan_trs_b0,period_ns,1.111
hatvan_trs_b0,power_mw,86.0152
hatvan_trs_b0,setup_slack_ns,0.032621
hatvan_trs_b0,symbol_cycles_times_lanes,29808
hatvan_trs_b0,synth_cells,81235
hatvan_trs_b0,timed_endpoints,79274
hatvan_trs_b0,wire_length_um,664002
hatvan_trs_c0,bench_filter_cycles,2404
hatvan_trs_c0,bench_lanes,2
hatvan_trs_c0,bench_reset_recovery_cycles,14
hatvan_trs_c0,bench_symbol_cycles,14904
hatvan_trs_c0,cell_area_um2,15779.8
hatvan_trs_c0,core_area_um2,34047.7
hatvan_trs_c0,die_area_um2,36028.2
hatvan_trs_c0,excepted_endpoints,462
hatvan_trs_c0,exceptions,22
hatvan_trs_c0,hold_slack_ns,0.008173
hatvan_trs_c0,logic_power_mw,15.1453
hatvan_trs_c0,max_delays_ns,17.6837
hatvan_trs_c0,period_ns,1.111
hatvan_trs_c0,power_mw,39.7595
hatvan_trs_c0,setup_slack_ns,0.03236
hatvan_trs_c0,symbol_cycles_times_lanes,29808
hatvan_trs_c0,synth_cells,74531
hatvan_trs_c0,timed_endpoints,79898
hatvan_trs_c0,wire_length_um,591608
hatvan_trs_c1,bench_filter_cycles,2404
hatvan_trs_c1,bench_lanes,2
hatvan_trs_c1,bench_reset_recovery_cycles,14
hatvan_trs_c1,bench_symbol_cycles,14904
hatvan_trs_c1,cell_area_um2,15779.8
hatvan_trs_c1,core_area_um2,34047.7
hatvan_trs_c1,die_area_um2,36028.2
hatvan_trs_c1,excepted_endpoints,462
hatvan_trs_c1,exceptions,22
hatvan_trs_c1,hold_slack_ns,0.008173
hatvan_trs_c1,logic_power_mw,15.1461
hatvan_trs_c1,max_delays_ns,17.6837
hatvan_trs_c1,period_ns,1.111
hatvan_trs_c1,power_mw,39.7602
hatvan_trs_c1,setup_slack_ns,0.032359
hatvan_trs_c1,symbol_cycles_times_lanes,29808
hatvan_trs_c1,synth_cells,74278
hatvan_trs_c1,timed_endpoints,79904
hatvan_trs_c1,wire_length_um,592206
hatvan_trs_d0,bench_filter_cycles,2404
hatvan_trs_d0,bench_lanes,2
hatvan_trs_d0,bench_reset_recovery_cycles,14
hatvan_trs_d0,bench_symbol_cycles,14904
hatvan_trs_d0,cell_area_um2,16653.8
hatvan_trs_d0,core_area_um2,27119.2
hatvan_trs_d0,die_area_um2,28889.8
hatvan_trs_d0,excepted_endpoints,466
hatvan_trs_d0,exceptions,22
hatvan_trs_d0,hold_slack_ns,0.005941
hatvan_trs_d0,logic_power_mw,14.9846
hatvan_trs_d0,max_delays_ns,17.6837
hatvan_trs_d0,period_ns,1.111
hatvan_trs_d0,power_mw,39.5984
hatvan_trs_d0,setup_slack_ns,0.022116
hatvan_trs_d0,symbol_cycles_times_lanes,29808
hatvan_trs_d0,synth_cells,74278
hatvan_trs_d0,timed_endpoints,79912
hatvan_trs_d0,wire_length_um,602569
hatvan_trs_e0,bench_filter_cycles,2404
hatvan_trs_e0,bench_lanes,2
hatvan_trs_e0,bench_reset_recovery_cycles,14
hatvan_trs_e0,bench_symbol_cycles,14904
hatvan_trs_e0,cell_area_um2,16096.4
hatvan_trs_e0,core_area_um2,27119.2
hatvan_trs_e0,die_area_um2,28889.8
hatvan_trs_e0,excepted_endpoints,464
hatvan_trs_e0,exceptions,22
hatvan_trs_e0,hold_slack_ns,0.007922
hatvan_trs_e0,logic_power_mw,15.2655
hatvan_trs_e0,max_delays_ns,17.6837
hatvan_trs_e0,period_ns,1.111
hatvan_trs_e0,power_mw,40.0222
hatvan_trs_e0,setup_slack_ns,0.064873
hatvan_trs_e0,symbol_cycles_times_lanes,29808
hatvan_trs_e0,synth_cells,73825
hatvan_trs_e0,timed_endpoints,79953
hatvan_trs_e0,wire_length_um,599659
