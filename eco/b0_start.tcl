set flow_dir [file join [file dirname [info script]] .. flow]
set eco_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl

# the A0 layout as routed, under the B0 constraints and the A0 parasitics
read_db $::env(A0_DB)
set ::clock_tree_built 1
read_sdc $::env(B0_SDC_FUNC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(A0_SPEF_[string toupper $corner])
}
source $eco_dir/b0_report.tcl
