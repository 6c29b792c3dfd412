set flow_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
check_constraints
source $flow_dir/layout_modes.tcl

# global route: signals on M2 to M7, clock trunks on M5 and M6; M8 and M9 are the grid's
set_routing_layers -signal M2-M7 -clock M5-M6
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
source $flow_dir/stage_report.tcl
file rename -force $out_dir/metrics.tsv $out_dir/groute_metrics.tsv

# repair on the global routes
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
source $flow_dir/macro_feeders.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
write_db $out_dir/groute.odb

# detailed routing only from a layout that is close to timing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $::env(ROUTE_MIN_SLACK)} {
  error [format "setup slack %.1f ps after repair on the global routes is below %s ps: not routed in detail" $worst $::env(ROUTE_MIN_SLACK)]
}

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set report [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "routing: $violations violations"

write_db $out_dir/route.odb
write_def $out_dir/route.def
