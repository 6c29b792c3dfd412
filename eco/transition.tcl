set transition_limit 90.0

# scan_en free, as the repair (flow/layout_modes.tcl) and the sign-off time it, where
# B0_REPORT_SCAN_ENABLE = 1 (revision E0), since the functional case analysis hides the scan
# enable tree's transitions; the report is the last timing of each stage
set scan_enable_free [expr {[info exists ::env(B0_REPORT_SCAN_ENABLE)] && $::env(B0_REPORT_SCAN_ENABLE) == 1}]
if {$scan_enable_free} {
  unset_case_analysis [get_ports scan_en]
}

# data transition at the slow corner, clock networks aside
set clock_nets {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    dict set clock_nets [get_full_name $net] 1
  }
}
set worst 0.0
set worst_pin ""
set over {}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set points {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend points $pin $name
  }
}
foreach port [get_ports *] {
  lappend points $port [get_full_name $port]
}
foreach {pin net} $points {
  if {[dict exists $clock_nets $net] || $net in $clock_ports} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0} continue
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $transition_limit} {
    lappend over [list $slew [get_full_name $pin] $net]
  }
}
dict set figures transition_worst [format %.1f $worst]
dict set figures transition_worst_pin $worst_pin
dict set figures transition_over [llength $over]

# the nets over the limit, by driver
set report [open $out_dir/transition_over.txt w]
set nets {}
foreach item [lsort -real -decreasing -index 0 $over] {
  lassign $item slew pin net
  if {$net eq "" || [dict exists $nets $net]} continue
  dict set nets $net 1
  set driver ""
  set loads 0
  set dbnet [$block findNet $net]
  if {$dbnet ne "NULL"} {
    foreach term [$dbnet getITerms] {
      if {[$term isOutputSignal]} {
        set driver "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])"
      } else {
        incr loads
      }
    }
    if {$driver eq "" && [llength [$dbnet getBTerms]]} {
      set driver "port [[lindex [$dbnet getBTerms] 0] getName]"
    }
  }
  puts $report [format "%7.1f  %s  net %s  %d loads  driver %s" $slew $pin $net $loads $driver]
}
close $report
dict set figures transition_nets_over [dict size $nets]
