source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set out_dir $::env(SPREAD_DIR)
file mkdir $out_dir
set log [open $out_dir/clock_spread.log w]

proc say {text} {
  puts $text
  puts $::log $text
}

set block [ord::get_db_block]

proc unit_of {name} {
  expr {[regexp {^(u_\w+)\.} $name -> unit] ? $unit : ""}
}

# clock path of a sink: clock gates and tree cells between it and its port
proc clock_path {term} {
  set gates 0
  set cells 0
  set net [$term getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates $cells]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      incr cells
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  error "clock pin [[$term getInst] getName]/[[$term getMTerm] getName] traces to no clock port"
}

# clock gates take the unit of the registers that they clock
proc gated_unit {inst} {
  set units {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {[unit_of [$load getName]] ne ""} {
        dict incr units [unit_of [$load getName]]
      }
    }
  }
  expr {[dict size $units] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0] : "top"}
}

# every register, clock gate and SRAM clock pin of both clocks
set sinks {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set name [get_full_name $pin]
      if {[dict exists $sinks $name]} continue
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $inst_name]
      set cell [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set kind SRAM
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } elseif {[get_property $pin is_register_clock]} {
        set kind flop
      } else {
        continue
      }
      set term [$inst findITerm [lindex [split $name /] end]]
      lassign [clock_path $term] port gates cells
      set unit [expr {$kind eq "gate" ? [gated_unit $inst] : [unit_of $inst_name]}]
      if {$unit eq ""} {
        set unit top
      }
      dict set sinks $name [dict create pin $pin port $port kind $kind gates $gates cells $cells unit $unit \
        late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]
    }
  }
}
if {[dict size $sinks] < 1000} {
  error "only [dict size $sinks] clock sinks were found"
}

# groups of sinks: count, late insertion (least, mean, most) and the earliest early one
proc group_line {label names} {
  global sinks
  set lates [lmap name $names {dict get $sinks $name late}]
  set earlies [lmap name $names {dict get $sinks $name early}]
  format "%-34s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $names] [tcl::mathfunc::min {*}$lates] \
    [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies]
}

set line "================================== ====== ========= ========= ========= ========="
set heading [format "%-34s %6s %9s %9s %9s %9s" Group Pins "Late min" "Late mean" "Late max" "Early min"]
set table {}
foreach port {clk_core clk_fe} {
  set groups {}
  dict for {name sink} $sinks {
    if {[dict get $sink port] ne $port} continue
    set kind [dict get $sink kind]
    set gates [dict get $sink gates]
    dict lappend groups "all" $name
    if {$kind eq "flop"} {
      dict lappend groups [expr {$gates ? "flops, gated" : "flops, ungated"}] $name
      if {$gates} {
        dict lappend groups "flops, $gates gate level[expr {$gates > 1 ? "s" : ""}]" $name
      }
      dict lappend groups "flops, [dict get $sink cells] tree cells" $name
      dict lappend groups "flops in [dict get $sink unit]" $name
    } elseif {$kind eq "gate"} {
      dict lappend groups "clock gates" $name
      dict lappend groups "clock gates, [dict get $sink cells] tree cells" $name
    } else {
      dict lappend groups "SRAMs" $name
      dict lappend groups "SRAM [lindex [split $name .] 0]" $name
    }
  }
  set labels [dict keys $groups]
  set order {}
  foreach pattern {all "flops, ungated" "flops, gated" "flops, * gate level*" "flops, * tree cells" "flops in *"
      "clock gates" "clock gates, *" SRAMs "SRAM *"} {
    lappend order {*}[lsort -dictionary [lsearch -all -inline -glob $labels $pattern]]
  }
  lappend table "" "$port:" "" $line $heading $line
  foreach label $order {
    lappend table [group_line $label [dict get $groups $label]]
  }
  lappend table $line
}
foreach text $table {
  say $text
}

# the span that the clock check gives: earliest early and latest late arrival over the
# register and SRAM clock pins, clock gates aside
say ""
foreach port {clk_core clk_fe} {
  set earliest ""
  set latest ""
  dict for {name sink} $sinks {
    if {[dict get $sink port] ne $port || [dict get $sink kind] eq "gate"} continue
    if {$earliest eq "" || [dict get $sink early] < [dict get $sinks $earliest early]} {
      set earliest $name
    }
    if {$latest eq "" || [dict get $sink late] > [dict get $sinks $latest late]} {
      set latest $name
    }
  }
  say [format "%s span: %.1f ps early at %s (%.1f ps late) to %.1f ps late at %s" $port \
    [dict get $sinks $earliest early] $earliest [dict get $sinks $earliest late] [dict get $sinks $latest late] $latest]
}

# skew that works against a path: for setup the capture clock early against a late launch,
# for hold the reverse; the common part of the two clock paths (CRPR) is given back. Paths
# between the two clocks and paths under set_max_delay -ignore_clock_latency are left out,
# since skew does not enter their checks.
proc path_skew {path_end check} {
  global sinks
  if {[$path_end is_path_delay]} {
    return ""
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  if {$capture_pin eq "" || $capture_pin eq "NULL"} {
    return ""
  }
  set capture_name [get_full_name $capture_pin]

  # the path runs back from its endpoint through the data path to the launch clock pin,
  # which is the first clock sink on the way (an SRAM has one for each port)
  set launch_name ""
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      set launch_name $name
      break
    }
  }
  if {$launch_name eq "" || ![dict exists $sinks $capture_name]
      || [dict get $sinks $launch_name port] ne [dict get $sinks $capture_name port]} {
    return ""
  }
  set crpr [expr {abs([sta::time_sta_ui [$path_end check_crpr]])}]
  if {$check eq "setup"} {
    set launch [dict get $sinks $launch_name late]
    set capture [dict get $sinks $capture_name early]
    set skew [expr {$launch - $capture - $crpr}]
  } else {
    set launch [dict get $sinks $launch_name early]
    set capture [dict get $sinks $capture_name late]
    set skew [expr {$capture - $launch - $crpr}]
  }
  list $skew $launch_name $launch $capture_name $capture $crpr [get_property $path_end slack]
}

proc pair_line {label entry} {
  lassign $entry skew launch_name launch capture_name capture crpr slack
  format "%-28s skew %6.1f ps (CRPR %.1f), slack %6.1f ps: launch %s at %.1f ps, capture %s at %.1f ps" \
    $label $skew $crpr $slack $launch_name $launch $capture_name $capture
}

say ""
foreach {check delay} {setup max hold min} {
  set worst_all ""
  set worst_flops ""
  set worst_sram ""
  set worst_slack ""
  set ends 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set entry [path_skew $path_end $check]
    if {$entry eq ""} continue
    incr ends
    lassign $entry skew launch_name launch capture_name capture
    set launch_kind [dict get $sinks $launch_name kind]
    set capture_kind [dict get $sinks $capture_name kind]
    if {$worst_all eq "" || $skew > [lindex $worst_all 0]} {
      set worst_all $entry
    }
    if {$launch_kind eq "flop" && $capture_kind eq "flop" && ($worst_flops eq "" || $skew > [lindex $worst_flops 0])} {
      set worst_flops $entry
    }
    if {"SRAM" in [list $launch_kind $capture_kind] && ($worst_sram eq "" || $skew > [lindex $worst_sram 0])} {
      set worst_sram $entry
    }
    if {$worst_slack eq "" || [lindex $entry end] < [lindex $worst_slack end]} {
      set worst_slack $entry
    }
  }
  if {$worst_all eq ""} {
    error "no $check path between two clock sinks was found"
  }
  say "$check: $ends path ends between clock sinks, the worst at each endpoint"
  say [pair_line "  worst skew, any sinks" $worst_all]
  foreach {label entry} [list "  worst skew, flop to flop" $worst_flops "  worst skew, at an SRAM" $worst_sram "  least slack" $worst_slack] {
    if {$entry ne ""} {
      say [pair_line $label $entry]
    }
  }
}

# the timer's own search over every launch and capture pair with a path between them; the
# slack is that of the worst path between the pair
foreach clock {clk_core clk_fe} {
  foreach {check delay} {setup max hold min} {
    sta::redirect_string_begin
    report_clock_skew -$check -clock $clock -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[\d.]+) source latency (\S+) } $text -> launch launch_name]
        || ![regexp {(-?[\d.]+) target latency (\S+) } $text -> capture capture_name]
        || ![regexp {(-?[\d.]+) CRPR} $text -> crpr]
        || ![regexp "(-?\[\\d.\]+) $check skew" $text -> skew]} {
      error "report_clock_skew -$check -clock $clock gave no pair:\n$text"
    }
    set capture_cell [get_cells -of_objects [get_pins $capture_name]]
    set paths [find_timing_paths -path_delay $delay -from [get_pins $launch_name] -to $capture_cell -group_path_count 1]
    if {![llength $paths]} {
      error "no $check path from $launch_name to [get_full_name $capture_cell]"
    }
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    say [format "%s %s, the timer's worst pair: launch %s at %.1f ps, capture %s at %.1f ps, %s skew %s ps as reported (CRPR %s), slack %.1f ps to %s" \
      $clock $check $launch_name [expr {abs($launch)}] $capture_name [expr {abs($capture)}] $check $skew $crpr [get_property [lindex $paths 0] slack] $endpoint]
  }
}

# the same arrivals without the 5 % derates, to part the spread that is OCV from the tree's own
unset_timing_derate
foreach port {clk_core clk_fe} {
  set nominal {}
  set flops {}
  dict for {name sink} $sinks {
    if {[dict get $sink port] ne $port} continue
    set arrival [get_property [dict get $sink pin] arrival_max_rise]
    lappend nominal $arrival
    if {[dict get $sink kind] eq "flop"} {
      lappend flops $arrival
    }
  }
  say [format "%s without derates: all sinks %.1f to %.1f ps, flops %.1f to %.1f ps" $port \
    [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
}

set rst [open $out_dir/clock_spread.rst w]
puts $rst [join [lrange $table 1 end] \n]
close $rst
close $log
