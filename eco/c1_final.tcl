set flow_dir [file join [file dirname [info script]] .. flow]
set eco_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $eco_dir/c1_nets.tcl

# the patched layout with the spliced wiring; cells, fill and every wire that stayed are C0's
read_def $::env(SPLICED_DEF)
check_placement -verbose
check_macros
check_supplies
set antennas [check_antennas]
puts "antenna check: $antennas violations"
if {$antennas} {
  error "$antennas antenna violations after the patch's routing"
}

# the spliced wiring forms a tree on every net: no open, dead end, ring or overlap
set wiring [check_wiring -verbose]
puts "wiring check: $wiring faults"
if {$wiring} {
  error "$wiring wiring faults after the splice"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# timing on extracted wires under C0's constraints
set ::clock_tree_built 1
read_sdc $::env(C1_SDC_FUNC)
check_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/final.spef
}
source $eco_dir/b0_report.tcl

# every net that the patch changed, on the extracted wires
set changed {}
set listing [open $::env(CHANGED_NETS)]
while {[gets $listing line] >= 0} {
  lappend changed [lindex $line 1]
}
close $listing
set report [open $out_dir/patch_nets.rpt w]
report_nets $report "nets that the patch changed or added, as routed (SPEF)" $changed 1
close $report
