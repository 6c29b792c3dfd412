source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set mode $::env(CHECK_MODE)
set corner $::env(CORNERS)
set slew_limit 60.0
set insertion_limit 350.0
set failures 0

proc result {name ok detail} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# every pin on the clock network: tree buffers, gates and muxes, and the clock pins of
# registers and SRAMs
set pins {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -of_objects $net] {
      dict set pins [get_full_name $pin] $pin
    }
  }
}
if {[dict size $pins] < 1000} {
  error "only [dict size $pins] clock network pins were found"
}

set worst 0.0
set worst_pin ""
set over {}
dict for {name pin} $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} {
    lappend over [format "%s %.1f" $name $slew]
  }
}
result clock_slew [expr {![llength $over]}] \
  [format "%s %s: %d pins, worst %.1f ps at %s, %d over %.0f ps%s" $mode $corner [dict size $pins] $worst $worst_pin \
    [llength $over] $slew_limit [expr {[llength $over] ? " ([join [lrange $over 0 9] {, }])" : ""}]]

# insertion delay: the latest clock arrival at a register or SRAM clock pin, by clock
foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  set latest 0.0
  set earliest ""
  set latest_pin ""
  set sinks 0
  dict for {name pin} $pins {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    if {!([get_property $pin is_register_clock] || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]])} continue
    if {$clock_name ni [lmap each [get_property $pin clocks] {get_full_name $each}]} continue
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  set detail [format "%s %s %s: %d clock pins, %.1f to %.1f ps, latest at %s" $mode $corner $clock_name $sinks $earliest $latest $latest_pin]
  if {$corner eq "slow" && $mode eq "func"} {
    result insertion [expr {$sinks > 0 && $latest <= $insertion_limit}] "$detail, at most [format %.0f $insertion_limit] ps"
  } else {
    puts [format "%-14s %s  %s" insertion note "$detail, judged at the slow corner in func"]
  }
}

# how far ahead of their registers the SRAMs are clocked; every SRAM is on clk_core, so only
# clk_core registers count
set flop_sum 0.0
set flop_count 0
set macro_arrivals {}
dict for {name pin} $pins {
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_cells -of_objects $pin]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend macro_arrivals [get_property $pin arrival_max_rise]
  } elseif {[get_property $pin is_register_clock] && ![string match ICG* [get_property $cell ref_name]]
      && "clk_core" in [lmap each [get_property $pin clocks] {get_full_name $each}]} {
    set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
    incr flop_count
  }
}
# the lead is budgeted from revision B0's measured span (+4 to +33 ps at the slow corner, -6 to
# +18 ps at the fast one) with 10 ps either side; it is judged in func
set lead_budget {slow {-6.0 43.0} fast {-16.0 28.0}}
if {$flop_count && [llength $macro_arrivals]} {
  set mean [expr {$flop_sum / $flop_count}]
  set least [expr {$mean - [tcl::mathfunc::max {*}$macro_arrivals]}]
  set most [expr {$mean - [tcl::mathfunc::min {*}$macro_arrivals]}]
  set detail [format "%s %s: %d SRAM clock pins at %.1f to %.1f ps, clk_core registers at %.1f ps on average, so the SRAMs lead by %.1f to %.1f ps" \
    $mode $corner [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] $mean $least $most]
  if {$mode eq "func" && [dict exists $lead_budget $corner]} {
    lassign [dict get $lead_budget $corner] low high
    result macro_clock [expr {$least >= $low && $most <= $high}] [format "%s, budget %.0f to %.0f ps" $detail $low $high]
  } else {
    puts [format "%-14s note  %s" macro_clock $detail]
  }
} elseif {$mode eq "func"} {
  result macro_clock 0 "$mode $corner: no SRAM clock pin or no clk_core register found"
}

puts "clock check $mode $corner: $failures failures"
if {$failures} {
  exit 1
}
