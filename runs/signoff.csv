name,figure,value
hatvan_trs,bench_filter_cycles,2404
hatvan_trs,bench_lanes,2
hatvan_trs,bench_reset_recovery_cycles,14
hatvan_trs,bench_symbol_cycles,14904
hatvan_trs,cell_area_um2,16302.5
hatvan_trs,core_area_um2,34047.7
hatvan_trs,die_area_um2,36028.2
hatvan_trs,excepted_endpoints,466
hatvan_trs,exceptions,22
hatvan_trs,hold_slack_ns,0.010206
hatvan_trs,max_delays_ns,17.6837
hatvan_trs,period_ns,1.111
hatvan_trs,power_mw,85.676
hatvan_trs,setup_slack_ns,0.038624
hatvan_trs,symbol_cycles_times_lanes,29808
hatvan_trs,synth_cells,81585
hatvan_trs,timed_endpoints,79306
hatvan_trs,wire_length_um,651673
hatvan_trs_1ghz,bench_filter_cycles,2403
hatvan_trs_1ghz,bench_lanes,2
hatvan_trs_1ghz,bench_reset_recovery_cycles,14
hatvan_trs_1ghz,bench_symbol_cycles,14904
hatvan_trs_1ghz,cell_area_um2,17624.7
hatvan_trs_1ghz,core_area_um2,34047.7
hatvan_trs_1ghz,die_area_um2,36028.2
hatvan_trs_1ghz,excepted_endpoints,466
hatvan_trs_1ghz,exceptions,22
hatvan_trs_1ghz,hold_slack_ns,0.008685
hatvan_trs_1ghz,max_delays_ns,17.5173
hatvan_trs_1ghz,period_ns,1
hatvan_trs_1ghz,power_mw,96.7099
hatvan_trs_1ghz,setup_slack_ns,0.02254
hatvan_trs_1ghz,symbol_cycles_times_lanes,29808
hatvan_trs_1ghz,synth_cells,81585
hatvan_trs_1ghz,timed_endpoints,79306
hatvan_trs_1ghz,wire_length_um,680193
hatvan_trs_b0,bench_filter_cycles,2404
hatvan_trs_b0,bench_lanes,2
hatvan_trs_b0,bench_reset_recovery_cycles,14
hatvan_trs_b0,bench_symbol_cycles,14904
hatvan_trs_b0,cell_area_um2,16304.5
hatvan_trs_b0,core_area_um2,34047.7
hatvan_trs_b0,die_area_um2,36028.2
hatvan_trs_b0,excepted_endpoints,466
hatvan_trs_b0,exceptions,22
hatvan_trs_b0,hold_slack_ns,0.005851
hatvan_trs_b0,max_delays_ns,17.6837
hatvan_trs_b0,period_ns,1.111
hatvan_trs_b0,power_mw,85.6765
hatvan_trs_b0,setup_slack_ns,0.038624
hatvan_trs_b0,symbol_cycles_times_lanes,29808
hatvan_trs_b0,synth_cells,81585
hatvan_trs_b0,timed_endpoints,79306
hatvan_trs_b0,wire_length_um,651691
hatvan_trs_c0,bench_filter_cycles,2404
hatvan_trs_c0,bench_lanes,2
hatvan_trs_c0,bench_reset_recovery_cycles,14
hatvan_trs_c0,bench_symbol_cycles,14904
hatvan_trs_c0,cell_area_um2,16214.8
hatvan_trs_c0,core_area_um2,34047.7
hatvan_trs_c0,die_area_um2,36028.2
hatvan_trs_c0,excepted_endpoints,464
hatvan_trs_c0,exceptions,22
hatvan_trs_c0,hold_slack_ns,0.007504
hatvan_trs_c0,max_delays_ns,17.6837
hatvan_trs_c0,period_ns,1.111
hatvan_trs_c0,power_mw,39.8159
hatvan_trs_c0,setup_slack_ns,0.031801
hatvan_trs_c0,symbol_cycles_times_lanes,29808
hatvan_trs_c0,synth_cells,74756
hatvan_trs_c0,timed_endpoints,79931
hatvan_trs_c0,wire_length_um,598832
hatvan_trs_c1,bench_filter_cycles,2404
hatvan_trs_c1,bench_lanes,2
hatvan_trs_c1,bench_reset_recovery_cycles,14
hatvan_trs_c1,bench_symbol_cycles,14904
hatvan_trs_c1,cell_area_um2,16214.8
hatvan_trs_c1,core_area_um2,34047.7
hatvan_trs_c1,die_area_um2,36028.2
hatvan_trs_c1,excepted_endpoints,464
hatvan_trs_c1,exceptions,22
hatvan_trs_c1,hold_slack_ns,0.007504
hatvan_trs_c1,max_delays_ns,17.6837
hatvan_trs_c1,period_ns,1.111
hatvan_trs_c1,power_mw,39.8173
hatvan_trs_c1,setup_slack_ns,0.031801
hatvan_trs_c1,symbol_cycles_times_lanes,29808
hatvan_trs_c1,synth_cells,74720
hatvan_trs_c1,timed_endpoints,79937
hatvan_trs_c1,wire_length_um,599412
hatvan_trs_d0,bench_filter_cycles,2404
hatvan_trs_d0,bench_lanes,2
hatvan_trs_d0,bench_reset_recovery_cycles,14
hatvan_trs_d0,bench_symbol_cycles,14904
hatvan_trs_d0,cell_area_um2,16322.8
hatvan_trs_d0,core_area_um2,27119.2
hatvan_trs_d0,die_area_um2,28889.8
hatvan_trs_d0,excepted_endpoints,464
hatvan_trs_d0,exceptions,22
hatvan_trs_d0,hold_slack_ns,0.007869
hatvan_trs_d0,max_delays_ns,17.6837
hatvan_trs_d0,period_ns,1.111
hatvan_trs_d0,power_mw,40.368
hatvan_trs_d0,setup_slack_ns,0.032863
hatvan_trs_d0,symbol_cycles_times_lanes,29808
hatvan_trs_d0,synth_cells,74720
hatvan_trs_d0,timed_endpoints,79943
hatvan_trs_d0,wire_length_um,614588
hatvan_trs_e0,bench_filter_cycles,2404
hatvan_trs_e0,bench_lanes,2
hatvan_trs_e0,bench_reset_recovery_cycles,14
hatvan_trs_e0,bench_symbol_cycles,14904
hatvan_trs_e0,cell_area_um2,16097
hatvan_trs_e0,core_area_um2,27119.2
hatvan_trs_e0,die_area_um2,28889.8
hatvan_trs_e0,excepted_endpoints,462
hatvan_trs_e0,exceptions,22
hatvan_trs_e0,hold_slack_ns,0.00637
hatvan_trs_e0,logic_power_mw,15.0937
hatvan_trs_e0,max_delays_ns,17.6837
hatvan_trs_e0,period_ns,1.111
hatvan_trs_e0,power_mw,39.8503
hatvan_trs_e0,setup_slack_ns,0.066855
hatvan_trs_e0,symbol_cycles_times_lanes,29808
hatvan_trs_e0,synth_cells,73882
hatvan_trs_e0,timed_endpoints,79984
hatvan_trs_e0,wire_length_um,580829
