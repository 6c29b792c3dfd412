source [file join [file dirname [info script]] typical_db.tcl]
set out_dir $::env(POWER_OUT_DIR)
file mkdir $out_dir

# the mode's clocks, at the period that the workload ran at
read_sdc $::env(POWER_SDC)
set period_ns $::env(PERIOD_NS)
set sdc_period_ns [expr {[sta::time_ui_sta [get_property [get_clocks clk_core] period]] * 1e9}]
if {abs($sdc_period_ns - $period_ns) > 0.0005} {
  error "clk_core is $sdc_period_ns ns in $::env(POWER_SDC), but the workload ran at $period_ns ns"
}

# Placement parasitics. Ideal clock nets get no wire estimate, so the clocks are taken as
# propagated for it and ideal again behind it: without a tree, one port drives thousands
# of clock pins, and its slew would blow up the internal power of every register. The
# platform gives M8 and M9 no resistance, so they get 0.4 ohm a square at their least
# width as in the drop estimate.
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement
unset_propagated_clock [all_clocks]

# toggles and high time of the workload on the placed netlist
read_saif -scope hatvan_trs_tb/dut $::env(ACTIVITY)
sta::with_output_to_variable annotation {
  report_activity_annotation
}
set counted 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin pins]} {
    incr counted $pins
    if {$origin eq "unannotated"} {
      set unannotated $pins
    }
  }
}
if {$counted == 0} {
  error "no activity annotation count in: $annotation"
}
set covered [expr {100.0 * ($counted - $unannotated) / $counted}]
puts [format "activity: %.2f %% of %d pins from the workload" $covered $counted]
if {$covered < 95.0} {
  error [format "activity covers %.2f %% of the pins, under 95 %%" $covered]
}

# the clock definition overrides the file on clock pins, so a workload run at another
# period is caught from the file itself: clk_core must toggle twice a cycle
set saif [open $::env(ACTIVITY)]
set duration ""
set clock_toggles ""
set tick_ns ""
while {[gets $saif line] >= 0 && $clock_toggles eq ""} {
  regexp {^\(DURATION ([0-9.eE+]+)\)} $line -> duration
  if {[regexp {^\(TIMESCALE ([0-9]+) (ns|ps|fs)\)} $line -> count unit]} {
    set tick_ns [expr {$count * [dict get {ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
  }
  regexp {^\(clk_core \(T0 [0-9]+\) \(T1 [0-9]+\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $line -> clock_toggles
}
close $saif
if {$tick_ns eq "" || $duration eq "" || $clock_toggles eq ""} {
  error "$::env(ACTIVITY) gives no time scale, duration or clk_core count"
}
set duration [expr {$duration * $tick_ns}]
set edges_per_cycle [expr {$clock_toggles * $period_ns / $duration}]
puts [format "clk_core: %.4f edges a cycle at %.3f ns over %.1f ns" $edges_per_cycle $period_ns $duration]
if {abs($edges_per_cycle - 2.0) > 0.01} {
  error "clk_core toggles $clock_toggles times in $duration ns of the workload, not twice every $period_ns ns"
}

# the specification's figure for each SRAM and the drop limit, from the limits file
set macro_mw {}
set limit_pct ""
set section ""
set limits [open $::env(LIMITS)]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> cell mw]} {
    dict set macro_mw $cell $mw
  }
  if {$section eq "limits"} {
    regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
  }
}
close $limits
if {[dict size $macro_mw] == 0 || $limit_pct eq ""} {
  error "$::env(LIMITS) lacks the power.macro_mw table or ir_drop_pct"
}

# groups of the cell power: total, sequential, combinational, clock, macro, pad; each
# internal, switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
set sequential_mw [expr {[lindex $groups 7] * 1e3}]
set combinational_mw [expr {[lindex $groups 11] * 1e3}]
set clock_cells_mw [expr {[lindex $groups 15] * 1e3}]
set macro_liberty_mw [expr {[lindex $groups 19] * 1e3}]

# The clock ports drive every sink directly until the tree is built, and a net driven by
# a port is charged to no cell. Its switching power is added here and shared out over the
# sinks by pin capacitance, since the leaf buffers will stand next to them. The internal
# power of the tree's own buffers is still left out.
set volts $::env(SUPPLY_VOLTS)
set clock_net_mw 0.0
set sink_mw {}
foreach clock {clk_core clk_fe} {
  set net [get_nets $clock]
  sta::with_output_to_variable net_report {
    report_net -digits 6 $net
  }
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $net_report -> low_cap high_cap]} {
    error "no total capacitance for $clock in: $net_report"
  }
  set farads [sta::capacitance_ui_sta [expr {$high_cap eq "" ? $low_cap : $high_cap}]]
  set density [lindex [get_property [get_ports $clock] activity] 0]
  set net_mw [expr {0.5 * $farads * $volts * $volts * $density * 1e3}]
  set clock_net_mw [expr {$clock_net_mw + $net_mw}]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set sink_caps {}
  set sink_cap 0.0
  foreach pin $sinks {
    set cap [get_property [$pin liberty_port] capacitance]
    lappend sink_caps [[sta::sta_to_db_inst [$pin instance]] getName] $cap
    set sink_cap [expr {$sink_cap + $cap}]
  }
  foreach {name cap} $sink_caps {
    if {![dict exists $sink_mw $name]} {
      dict set sink_mw $name 0.0
    }
    dict set sink_mw $name [expr {[dict get $sink_mw $name] + $net_mw * $cap / $sink_cap}]
  }
  puts [format "%s: %d sinks, %.3f pF, %.3f mW" $clock [llength $sinks] [expr {$farads * 1e12}] $net_mw]
}

# per-instance map: cell power, its share of the clock nets, and each SRAM's own figure
set map [open $out_dir/instances.tsv w]
puts $map "instance\tcell\tx_um\ty_um\tpower_mw"
set total_mw 0.0
set macro_added_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set sta_inst [sta::db_inst_to_sta $inst]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} continue
  set mw [expr {[lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3] * 1e3}]
  if {[dict exists $sink_mw $name]} {
    set mw [expr {$mw + [dict get $sink_mw $name]}]
  }
  if {[$master isBlock]} {
    if {![dict exists $macro_mw $cell]} {
      error "$::env(LIMITS) gives no power for the SRAM $cell"
    }
    set mw [expr {$mw + [dict get $macro_mw $cell]}]
    set macro_added_mw [expr {$macro_added_mw + [dict get $macro_mw $cell]}]
  }
  if {$mw <= 0.0} continue
  set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
  lassign [$inst getLocation] x y
  puts $map [format "%s\t%s\t%.3f\t%.3f\t%.6g" $name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $mw]
  set total_mw [expr {$total_mw + $mw}]
}
close $map

set logic_mw [expr {$sequential_mw + $combinational_mw}]
set clock_mw [expr {$clock_cells_mw + $clock_net_mw}]
set sram_mw [expr {$macro_liberty_mw + $macro_added_mw}]
puts [format "power: %.2f mW at %.3f ns (logic %.2f, clock %.2f, SRAM %.2f)" \
  [expr {$logic_mw + $clock_mw + $sram_mw}] $period_ns $logic_mw $clock_mw $sram_mw]
puts [format "power_logic: %.2f mW (sequential %.2f, combinational %.2f)" $logic_mw $sequential_mw $combinational_mw]
puts [format "power_clock: %.2f mW (clock gates %.2f, clock nets from the ports %.2f)" $clock_mw $clock_cells_mw $clock_net_mw]
puts [format "power_sram: %.2f mW (Liberty %.2f, specification %.2f)" $sram_mw $macro_liberty_mw $macro_added_mw]
puts [format "power_map: %.2f mW over the instances" $total_mw]

# static drop per rail from the bump feed points
set over {}
foreach net {VDD VSS} {
  set voltage_file $out_dir/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $::env(VSRC_DIR)/$net.vsrc -voltage_file $voltage_file
  set nominal [expr {$net eq "VDD" ? $volts : 0.0}]
  set worst_drop -1.0
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($nominal - $voltage)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_at [format "%s (%.3f, %.3f)" $inst $x $y]
    }
  }
  close $csv
  if {$worst_drop < 0} {
    error "$voltage_file holds no instance"
  }
  set pct [expr {100.0 * $worst_drop / $volts}]
  puts [format "drop_%s: %.4f %% (%.2f mV) at %s, limit %s %%" $net $pct [expr {$worst_drop * 1e3}] $worst_at $limit_pct]
  if {$pct > $limit_pct} {
    lappend over $net
  }
}
if {[llength $over]} {
  error "static drop over $limit_pct % on [join $over {, }]"
}
