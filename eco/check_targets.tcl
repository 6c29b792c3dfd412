source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set corner $::env(CORNERS)
set block [ord::get_db_block]
set out_dir $::env(CHECK_DIR)
set figures {}
set failures 0

proc result {name ok detail} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# the B0 hold uncertainty is set here, whatever the constraints give, since the sign-off
# configuration cannot raise its bar above the limits file
set hold_uncertainty 10.0
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set failing [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set worst [worst_slack -min]
result hold [expr {![llength $failing]}] \
  [format "%s corner with %.0f ps of hold uncertainty: worst slack %.1f ps, %d endpoints failing" $corner $hold_uncertainty $worst [llength $failing]]

# the B0 transition limit on every data pin, judged at the slow corner
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] transition.tcl]
  set over [dict get $figures transition_over]
  result transition [expr {!$over}] [format "%d data pins over %.0f ps on %d nets, worst %s ps at %s" $over $transition_limit \
    [dict get $figures transition_nets_over] [dict get $figures transition_worst] [dict get $figures transition_worst_pin]]
}

puts "target check $corner: $failures failures"
if {$failures} {
  exit 1
}
