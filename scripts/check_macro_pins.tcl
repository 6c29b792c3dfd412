source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set corner $::env(CORNERS)
set transition_limit 80.0
set hold_uncertainty 10.0
set failures 0

proc result {name ok detail} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# data, address and enable pins of every SRAM
set block [ord::get_db_block]
set macro_pins {}
set macro_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set name "[$inst getName]/[$mterm getName]"
    set pin [get_pins $name]
    if {[get_property $pin is_clock]} continue
    dict set macro_pins $name $pin
    dict set macro_terms $name $term
  }
}
if {[dict size $macro_pins] < 1000} {
  error "only [dict size $macro_pins] SRAM input pins were found"
}

if {$corner eq "slow"} {
  # transition on every net into an SRAM pin
  set worst 0.0
  set worst_pin ""
  set over {}
  dict for {name pin} $macro_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $transition_limit} {
      lappend over [format "%s %.1f" $name $slew]
    }
  }
  result macro_slew [expr {![llength $over]}] \
    [format "%d SRAM input pins at the slow corner, worst %.1f ps at %s, %d over %.0f ps%s" [dict size $macro_pins] $worst $worst_pin \
      [llength $over] $transition_limit [expr {[llength $over] ? " ([join [lrange $over 0 9] {, }])" : ""}]]

  # the cell that drives each pin, and the first register or gate behind it, are RVT
  set cells {}
  dict for {name term} $macro_terms {
    set net [$term getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match TIE* $cell]} break
      dict set cells [$inst getName] $cell
      if {![regexp {^(BUF|INV)} $cell]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  set other [lmap {name cell} $cells {expr {[string match *_R $cell] ? [continue] : "$name ($cell)"}}]
  result macro_rvt [expr {[dict size $cells] > 0 && ![llength $other]}] \
    "[dict size $cells] cells feed the SRAM pins, [llength $other] of them not RVT[expr {[llength $other] ? ": [join [lrange $other 0 9] {, }]" : ""}]"
} else {
  # hold into every SRAM pin at the fast corner with the next revision's uncertainty
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set worst ""
  set worst_pin ""
  set failing {}
  set timed 0
  dict for {name pin} $macro_pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
    if {$slack < 0} {
      lappend failing [format "%s %.1f" $name $slack]
    }
  }
  result macro_hold [expr {$worst ne "" && ![llength $failing]}] \
    [format "%d SRAM input pins at the fast corner (%d timed, the rest tied) with %.0f ps of hold uncertainty, worst slack %s ps at %s, %d failing%s" \
      [dict size $macro_pins] $timed $hold_uncertainty [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $worst_pin [llength $failing] \
      [expr {[llength $failing] ? " ([join [lrange $failing 0 9] {, }])" : ""}]]
}

# the clock gates in front of SRAM clock pins (revision C0): their enables' clock-gating
# checks, setup and hold at each corner, hold with the 10 ps of uncertainty
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {![get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] is_clock]} continue
    set driver [net_driver [$term getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gates [[$driver getInst] getName] "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
foreach {property check} {slack_max setup slack_min hold} {
  if {![dict size $gates]} break
  set worst ""
  set worst_pin ""
  set failing {}
  dict for {gate macro_pin} $gates {
    set slack [get_property [get_pins $gate/ENA] $property]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
      lappend failing "$gate/ENA untimed"
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $gate/ENA
    }
    if {$slack < 0} {
      lappend failing [format "%s/ENA %.1f" $gate $slack]
    }
  }
  result macro_gate [expr {$worst ne "" && ![llength $failing]}] \
    [format "%d clock gates of SRAM clock pins, clock-gating %s at the %s corner, worst slack %s ps at %s, %d failing%s" \
      [dict size $gates] $check $corner [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $worst_pin [llength $failing] \
      [expr {[llength $failing] ? " ([join [lrange $failing 0 9] {, }])" : ""}]]
}

puts "macro pin check $corner: $failures failures"
if {$failures} {
  exit 1
}
