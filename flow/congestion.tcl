set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
read_db $::env(PLACED_DB)

# a trial global route of the placed layout, for congestion only; nothing is saved
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
