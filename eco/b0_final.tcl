set flow_dir [file join [file dirname [info script]] .. flow]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

read_db $::env(ROUTE_DB)

# fill every gap again, as A0 did
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_macros
check_supplies
set antennas [check_antennas]
puts "antenna check: $antennas violations"
if {$antennas} {
  error "$antennas antenna violations after rerouting"
}

# written before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# timing on extracted wires under the B0 constraints
set ::clock_tree_built 1
read_sdc $::env(B0_SDC_FUNC)
check_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/final.spef
}
source [file join [file dirname [info script]] b0_report.tcl]
