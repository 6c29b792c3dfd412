source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(CHECK_SDC)
check_constraints
