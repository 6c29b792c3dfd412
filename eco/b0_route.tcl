set flow_dir [file join [file dirname [info script]] .. flow]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl

read_db $::env(REPAIR_DB)
set ::clock_tree_built 1
read_sdc $::env(B0_SDC_FUNC)
source $flow_dir/layout_modes.tcl

# only the nets that the repair left without wires are routed; the rest keep A0's
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set report [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "routing: $violations violations"

write_db $out_dir/route.odb
