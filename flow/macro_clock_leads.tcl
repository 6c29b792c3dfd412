# SRAM clock taps chosen by arrival as well as by distance (MACRO_CLOCK_LEAD_WINDOW, "low high"
# in ps). The nets one stage above the leaves do not arrive together: in runs g05 and d06 they
# spread over 46 and 21 ps at the slow corner, and the SRAMs on the earliest of them led their
# registers by up to 60.4 and 48.0 ps, over the 43 ps budget of the own clock check. Once every
# SRAM clock source stands, each one's lead over the mean clk_core register is measured on
# placement parasitics. A source outside the window is tried, in turn, on its own tap net and on
# the other tap nets within MACRO_CLOCK_TAP_REACH um of its pin whose arrival moves the lead the
# right way, nearest first, each with the cells of its kind in order (MACRO_CLOCK_DIRECT_CELLS,
# MACRO_CLOCK_FEED_CELLS: a slower threshold delays the edge without moving it). A try counts
# only if the transition at the pins that the source drives stays within MACRO_CLOCK_SLEW_LIMIT
# ps; the first such try inside the window stays, or else the one that came closest, or else
# the source as it was. Every try is measured, since a tap farther away adds wire that a
# prediction from the tap's arrival leaves out: a first version that moved by prediction took
# u_matrix_mem0's feed 217 um away and 83 ps late, and one without the transition bar took it
# 55 um away, where its gates' clock pins reached 63.7 ps at SS on the final layout (66.0 ps on
# placement parasitics). The leads are printed. Sourced by flow/macro_clocks.tcl, whose
# procedures and lists it uses.
lassign $::env(MACRO_CLOCK_LEAD_WINDOW) lead_low lead_high
set_propagated_clock [all_clocks]

# mean late arrival at the clock pins of a clock's registers, without clock gates and macros
proc register_mean {clock} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {$clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "macro clock leads: no $clock register clock pin"
  }
  expr {$sum / $count}
}

# mean late arrival at a net's input pins
proc net_arrival {net} {
  set sum 0.0
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins -quiet [$term getName]]
    if {$pin eq ""} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "macro clock leads: no timed load on [$net getName]"
  }
  expr {$sum / $count}
}

# earliest late arrival at a source's SRAM clock pins
proc source_arrival {pins} {
  tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

# hang a source on another tap net, placed as flow/macro_clocks.tcl places it
proc move_source {source tap} {
  set block [ord::get_db_block]
  lassign $source kind name pins pin_x pin_y port old gates
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  $input disconnect
  if {$kind eq "direct"} {
    lassign [nearest_load $tap $pin_x $pin_y] distance tap_x tap_y
    $input connect $tap
    place_direct $buffer $tap_x $tap_y $pin_x $pin_y
  } else {
    set driver [tree_driver $tap]
    $input connect [[$driver findITerm A] getNet]
    lassign [place_feed $buffer $driver] feed_x feed_y
    foreach gate_name $gates pin $pins {
      regexp {^(.*)/([^/]*)$} $pin -> inst_name pin_name
      lassign [centre_of [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] gate_pin_x gate_pin_y
      place_gate [$block findInst $gate_name] $feed_x $feed_y $gate_pin_x $gate_pin_y
    }
  }
}

set tap_reach [expr {round($::env(MACRO_CLOCK_TAP_REACH) * $dbu)}]
set slew_limit $::env(MACRO_CLOCK_SLEW_LIMIT)
set source_cells [dict create direct $::env(MACRO_CLOCK_DIRECT_CELLS) gate $::env(MACRO_CLOCK_FEED_CELLS)]

# the lead of a source and the worst transition at the pins that it drives (a direct buffer's
# SRAM pins, a feed buffer's gate clock pins), measured
proc source_lead {source mean} {
  estimate_parasitics -placement
  lassign $source kind name pins pin_x pin_y port tap_name gates
  set driven [expr {$kind eq "direct" ? $pins : [lmap gate $gates {string cat $gate /CLK}]}]
  list [expr {$mean - [source_arrival $pins]}] \
    [tcl::mathfunc::max {*}[lmap pin $driven {get_property [get_pins $pin] slew_max}]]
}

# a try: the source on a tap net with a cell
proc try_source {source tap cell} {
  set block [ord::get_db_block]
  if {[lindex $source 6] ne [$tap getName]} {
    move_source $source $tap
  }
  set name [lindex $source 1]
  if {[[[$block findInst $name] getMaster] getName] ne $cell} {
    replace_cell $name $cell
  }
  lreplace $source 6 6 [$tap getName]
}

estimate_parasitics -placement
set means {}
set arrivals {}
set kept {}
foreach source $lead_sources {
  lassign $source kind name pins pin_x pin_y port tap_name gates
  if {![dict exists $means $port]} {
    dict set means $port [register_mean $port]
    foreach net [dict get $::tap_candidates $port] {
      dict set arrivals [$net getName] [net_arrival $net]
    }
  }
  set mean [dict get $means $port]
  lassign [source_lead $source $mean] lead slew
  if {$lead >= $lead_low && $lead <= $lead_high} {
    lappend kept $source
    continue
  }

  # tap nets within reach that move the lead the right way, nearest first; its own tap first
  set block [ord::get_db_block]
  set first_cell [[[$block findInst $name] getMaster] getName]
  set tap_arrival [dict get $arrivals $tap_name]
  set taps [list [list [$block findNet $tap_name] -1]]
  foreach net [dict get $::tap_candidates $port] {
    set net_name [$net getName]
    if {$net_name eq $tap_name} continue
    if {$kind eq "direct" && $tap_limit > 0 && [dict exists $tap_count $net_name]
        && [dict get $tap_count $net_name] >= $tap_limit} continue
    if {$kind eq "gate" && [tree_driver $net] eq ""} continue
    set later [expr {[dict get $arrivals $net_name] > $tap_arrival}]
    if {$later != ($lead > $lead_high)} continue
    set distance [lindex [nearest_load $net $pin_x $pin_y] 0]
    if {$distance > $tap_reach} continue
    lappend taps [list $net $distance]
  }
  set taps [lsort -integer -index 1 $taps]

  set best [list $tap_name $first_cell $lead [expr {$lead > $lead_high ? $lead - $lead_high : $lead_low - $lead}]]
  set found 0
  set tries 0
  foreach pair $taps {
    set tap [lindex $pair 0]
    foreach cell [dict get $source_cells $kind] {
      if {[$tap getName] eq $tap_name && $cell eq $first_cell} continue
      set source [try_source $source $tap $cell]
      incr tries
      lassign [source_lead $source $mean] now now_slew
      if {$now_slew > $slew_limit} continue
      set miss [expr {$now > $lead_high ? $now - $lead_high : ($now < $lead_low ? $lead_low - $now : 0)}]
      if {$miss < [lindex $best 3]} {
        set best [list [$tap getName] $cell $now $miss]
      }
      if {$miss == 0} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  lassign $best best_tap best_cell best_lead
  set source [try_source $source [$block findNet $best_tap] $best_cell]
  if {$kind eq "direct" && $best_tap ne $tap_name} {
    dict incr tap_count $tap_name -1
    dict incr tap_count $best_tap
  }
  puts [format "macro clock lead: %s led by %.1f ps on %s as %s (%.1f ps transition); after %d tries on %s as %s, %.1f ps (%.1f um away)" \
    $name $lead $tap_name $first_cell $slew $tries $best_tap $best_cell $best_lead \
    [expr {[lindex [nearest_load [$block findNet $best_tap] $pin_x $pin_y] 0] / double($dbu)}]]
  lappend kept $source
}
set lead_sources $kept

estimate_parasitics -placement
set means {}
foreach source $lead_sources {
  lassign $source kind name pins pin_x pin_y port tap_name
  if {![dict exists $means $port]} {
    dict set means $port [register_mean $port]
  }
  lassign [source_lead $source [dict get $means $port]] lead slew
  puts [format "macro clock lead: %s on %s, %.1f ps ahead of the mean %s register (%.1f ps), %.1f ps transition%s" $name $tap_name \
    $lead $port [dict get $means $port] $slew [expr {$lead >= $lead_low && $lead <= $lead_high ? "" : ", outside the window"}]]
}
