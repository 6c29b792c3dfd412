set flow_dir [file join [file dirname [info script]] .. flow]
set eco_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $eco_dir/c1_patch.tcl
source $eco_dir/c1_nets.tcl

# C0's final layout under its constraints and parasitics, at SS
read_db $::env(C0_DB)
set ::clock_tree_built 1
read_sdc $::env(C0_SDC_FUNC)
read_spef $::env(C0_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets that the table names, existing ones first
set tapped {}
set added {}
foreach {inst_name pin net_name} $c1_patch {
  if {[string match c1_* $net_name]} {
    if {$net_name ni $added} {
      lappend added $net_name
    }
  } elseif {$net_name ni $tapped} {
    lappend tapped $net_name
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && ![string match spare_g*_tie_lo [$old getName]] && [$old getName] ni $tapped} {
    lappend tapped [$old getName]
  }
}

# as routed in C0
set report [open $out_dir/taps.rpt w]
report_nets $report "nets that the patch taps or cuts, as routed in C0 (SPEF)" $tapped 1

# the spare cells that the table uses, and their distance from the drivers of the nets they read
puts $report "spare cells used"
set used {}
foreach {inst_name pin net_name} $c1_patch {
  if {[string match spare_g* $inst_name] && $inst_name ni $used} {
    lappend used $inst_name
  }
}
foreach inst_name $used {
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set far 0
  foreach {name pin net_name} $c1_patch {
    if {$name ne $inst_name || [string match c1_* $net_name] || $pin in {Y QN}} {
      continue
    }
    set driver [lindex [net_driver [$block findNet $net_name]] 3]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far [expr {max($far, (abs($dx - $x) + abs($dy - $y)) / double($dbu))}]
  }
  puts $report [format "%-18s %-24s at %7.2f %7.2f  farthest input driver %5.1f um" $inst_name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $far]
}
puts $report ""

# with the patch applied and every net estimated from placement
set changed [c1_apply_patch $c1_patch]
estimate_parasitics -placement
report_nets $report "nets that the patch changes or adds, estimated from placement" [lsort $changed] 0
close $report
puts "c1 taps: [llength $tapped] nets tapped or cut, [llength $added] added, [llength $used] spare cells"
