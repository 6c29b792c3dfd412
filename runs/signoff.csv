name,run,figure,value
hatvan_trs,r19,bench_filter_cycles,2404
hatvan_trs,r19,bench_lanes,2
hatvan_trs,r19,bench_reset_recovery_cycles,14
hatvan_trs,r19,bench_symbol_cycles,14904
hatvan_trs,r19,cell_area_um2,16302.46662
hatvan_trs,r19,core_area_um2,34047.6534
hatvan_trs,r19,die_area_um2,36028.2006
hatvan_trs,r19,excepted_endpoints,466
hatvan_trs,r19,exceptions,22
hatvan_trs,r19,hold_slack_ns,0.010206
hatvan_trs,r19,max_delays_ns,17.68375
hatvan_trs,r19,period_ns,1.111
hatvan_trs,r19,power_mw,85.6760242386281
hatvan_trs,r19,setup_slack_ns,0.038624
hatvan_trs,r19,symbol_cycles_times_lanes,29808
hatvan_trs,r19,synth_cells,81585
hatvan_trs,r19,timed_endpoints,79306
hatvan_trs,r19,wire_length_um,651673.306
hatvan_trs_b0,b0_r19,bench_filter_cycles,2404
hatvan_trs_b0,b0_r19,bench_lanes,2
hatvan_trs_b0,b0_r19,bench_reset_recovery_cycles,14
hatvan_trs_b0,b0_r19,bench_symbol_cycles,14904
hatvan_trs_b0,b0_r19,cell_area_um2,16304.5224
hatvan_trs_b0,b0_r19,core_area_um2,34047.6534
hatvan_trs_b0,b0_r19,die_area_um2,36028.2006
hatvan_trs_b0,b0_r19,excepted_endpoints,466
hatvan_trs_b0,b0_r19,exceptions,22
hatvan_trs_b0,b0_r19,hold_slack_ns,0.005851
hatvan_trs_b0,b0_r19,max_delays_ns,17.68375
hatvan_trs_b0,b0_r19,period_ns,1.111
hatvan_trs_b0,b0_r19,power_mw,85.67648624481825
hatvan_trs_b0,b0_r19,setup_slack_ns,0.038624
hatvan_trs_b0,b0_r19,symbol_cycles_times_lanes,29808
hatvan_trs_b0,b0_r19,synth_cells,81585
hatvan_trs_b0,b0_r19,timed_endpoints,79306
hatvan_trs_b0,b0_r19,wire_length_um,651690.795
hatvan_trs_1ghz,g07,bench_filter_cycles,2403
hatvan_trs_1ghz,g07,bench_lanes,2
hatvan_trs_1ghz,g07,bench_reset_recovery_cycles,14
hatvan_trs_1ghz,g07,bench_symbol_cycles,14904
hatvan_trs_1ghz,g07,cell_area_um2,17624.7414
hatvan_trs_1ghz,g07,core_area_um2,34047.6534
hatvan_trs_1ghz,g07,die_area_um2,36028.2006
hatvan_trs_1ghz,g07,excepted_endpoints,466
hatvan_trs_1ghz,g07,exceptions,22
hatvan_trs_1ghz,g07,hold_slack_ns,0.008685
hatvan_trs_1ghz,g07,max_delays_ns,17.51725
hatvan_trs_1ghz,g07,period_ns,1
hatvan_trs_1ghz,g07,power_mw,96.70985236378434
hatvan_trs_1ghz,g07,setup_slack_ns,0.02254
hatvan_trs_1ghz,g07,symbol_cycles_times_lanes,29808
hatvan_trs_1ghz,g07,synth_cells,81585
hatvan_trs_1ghz,g07,timed_endpoints,79306
hatvan_trs_1ghz,g07,wire_length_um,680192.932
hatvan_trs_c0,c05,bench_filter_cycles,2404
hatvan_trs_c0,c05,bench_lanes,2
hatvan_trs_c0,c05,bench_reset_recovery_cycles,14
hatvan_trs_c0,c05,bench_symbol_cycles,14904
hatvan_trs_c0,c05,cell_area_um2,16214.79708
hatvan_trs_c0,c05,core_area_um2,34047.6534
hatvan_trs_c0,c05,die_area_um2,36028.2006
hatvan_trs_c0,c05,excepted_endpoints,464
hatvan_trs_c0,c05,exceptions,22
hatvan_trs_c0,c05,hold_slack_ns,0.007504
hatvan_trs_c0,c05,max_delays_ns,17.68375
hatvan_trs_c0,c05,period_ns,1.111
hatvan_trs_c0,c05,power_mw,39.81587378546333
hatvan_trs_c0,c05,setup_slack_ns,0.031801
hatvan_trs_c0,c05,symbol_cycles_times_lanes,29808
hatvan_trs_c0,c05,synth_cells,74756
hatvan_trs_c0,c05,timed_endpoints,79931
hatvan_trs_c0,c05,wire_length_um,598831.786
hatvan_trs_c1,c18,bench_filter_cycles,2404
hatvan_trs_c1,c18,bench_lanes,2
hatvan_trs_c1,c18,bench_reset_recovery_cycles,14
hatvan_trs_c1,c18,bench_symbol_cycles,14904
hatvan_trs_c1,c18,cell_area_um2,16214.79708
hatvan_trs_c1,c18,core_area_um2,34047.6534
hatvan_trs_c1,c18,die_area_um2,36028.2006
hatvan_trs_c1,c18,excepted_endpoints,464
hatvan_trs_c1,c18,exceptions,22
hatvan_trs_c1,c18,hold_slack_ns,0.007504
hatvan_trs_c1,c18,max_delays_ns,17.68375
hatvan_trs_c1,c18,period_ns,1.111
hatvan_trs_c1,c18,power_mw,39.817308669288416
hatvan_trs_c1,c18,setup_slack_ns,0.031801
hatvan_trs_c1,c18,symbol_cycles_times_lanes,29808
hatvan_trs_c1,c18,synth_cells,74720
hatvan_trs_c1,c18,timed_endpoints,79937
hatvan_trs_c1,c18,wire_length_um,599411.867
hatvan_trs_d0,d08,bench_filter_cycles,2404
hatvan_trs_d0,d08,bench_lanes,2
hatvan_trs_d0,d08,bench_reset_recovery_cycles,14
hatvan_trs_d0,d08,bench_symbol_cycles,14904
hatvan_trs_d0,d08,cell_area_um2,16322.77656
hatvan_trs_d0,d08,core_area_um2,27119.2374
hatvan_trs_d0,d08,die_area_um2,28889.8326
hatvan_trs_d0,d08,excepted_endpoints,464
hatvan_trs_d0,d08,exceptions,22
hatvan_trs_d0,d08,hold_slack_ns,0.007869
hatvan_trs_d0,d08,max_delays_ns,17.68375
hatvan_trs_d0,d08,period_ns,1.111
hatvan_trs_d0,d08,power_mw,40.36796222819766
hatvan_trs_d0,d08,setup_slack_ns,0.032863
hatvan_trs_d0,d08,symbol_cycles_times_lanes,29808
hatvan_trs_d0,d08,synth_cells,74720
hatvan_trs_d0,d08,timed_endpoints,79943
hatvan_trs_d0,d08,wire_length_um,614587.823
hatvan_trs_e0,e07,e07,e07,bench_filter_cycles,2404
hatvan_trs_e0,e07,e07,e07,bench_lanes,2
hatvan_trs_e0,e07,e07,e07,bench_reset_recovery_cycles,14
hatvan_trs_e0,e07,e07,e07,bench_symbol_cycles,14904
hatvan_trs_e0,e07,e07,e07,cell_area_um2,16096.4
hatvan_trs_e0,e07,e07,e07,core_area_um2,27119.2
hatvan_trs_e0,e07,e07,e07,die_area_um2,28889.8
hatvan_trs_e0,e07,e07,e07,excepted_endpoints,464
hatvan_trs_e0,e07,e07,e07,exceptions,22
hatvan_trs_e0,e07,e07,e07,hold_slack_ns,0.007922
hatvan_trs_e0,e07,e07,e07,logic_power_mw,15.2655
hatvan_trs_e0,e07,e07,e07,max_delays_ns,17.6837
hatvan_trs_e0,e07,e07,e07,period_ns,1.111
hatvan_trs_e0,e07,e07,e07,power_mw,40.0222
hatvan_trs_e0,e07,e07,e07,setup_slack_ns,0.064873
hatvan_trs_e0,e07,e07,e07,symbol_cycles_times_lanes,29808
hatvan_trs_e0,e07,e07,e07,synth_cells,73825
hatvan_trs_e0,e07,e07,e07,timed_endpoints,79953
hatvan_trs_e0,e07,e07,e07,wire_length_um,599659
