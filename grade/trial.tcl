# feasibility trial of the 1 GHz grade: release 1.0's placed database with its clock tree, timed at
# 1,000 ps and repaired by threshold voltage and size alone. reports the column loop stage by stage,
# the worst paths outside the loop with the clock skew against them, and hold at the fast corner.
set flow_dir [file join [file dirname [info script]] .. flow]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
check_constraints
source $flow_dir/layout_modes.tcl
if {[info exists ::env(TRIAL_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TRIAL_SPEF)
  }
} else {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] .. scripts loop_stages.tcl]

set loop_patterns {u_chol.* u_matrix_mem*}
proc in_loop {name} {
  foreach pattern $::loop_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# skew against a setup path: the launch register's clock arrival less the capture clock's,
# net of the reconvergence credit, so a positive figure is time that the tree takes from the path
proc launch_arrival {end} {
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]]] {
    if {[get_property $pin is_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no clock pin on the start of [get_full_name [get_property $end endpoint]]"
}

proc outside_loop {label count} {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set listed 0
  foreach end $ends {
    set to [get_full_name [get_property $end endpoint]]
    if {[in_loop $to]} continue
    if {[get_name [$end target_clk]] ne "clk_core"} continue
    set from [get_full_name [get_property $end startpoint]]
    set skew [expr {[launch_arrival $end] - [sta::time_sta_ui [$end target_clk_delay]] - [sta::time_sta_ui [$end check_crpr]]}]
    puts [format "outside\t%s\t%.1f\t%.1f\t%s\t%s" $label [sta::time_sta_ui [$end slack]] $skew $from $to]
    if {[incr listed] == $count} break
  }
}

proc summary {label} {
  foreach corner {slow fast} delay {max min} {
    set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    }
    puts [format "summary\t%s\t%s\t%s\t%.1f\t%d\t%.1f" $label $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [[lindex $worst 0] slack]] [llength $failing] $total]
  }
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "cells\t%s\t%d\t%.1f\t%.2f" $label $cells $area [expr {100.0 * $slvt / $cells}]]
}

proc tables {label} {
  summary $label
  set ::loop_corner slow
  set ::delay max
  puts "loop_corner\t$label\tslow\tsetup"
  loop_stages
  set ::loop_corner fast
  set ::delay min
  puts "loop_corner\t$label\tfast\thold"
  loop_stages
  outside_loop $label 10
}

tables before

# the cells that feed the SRAM pins keep their threshold and size
source $flow_dir/macro_feeders.tcl
repair_timing -setup -sequence $::env(TRIAL_MOVES) -skip_last_gasp -setup_margin 0
tables after

write_db $out_dir/trial.odb
