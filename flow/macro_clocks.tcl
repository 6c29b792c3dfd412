set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets of a clock reached from its port through buffers and inverters, without the gated ones
proc ungated_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $nets
}

# a buffer, inverter or clock gate whose output reaches register clock pins
proc is_leaf_driver {inst} {
  if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
        return 1
      }
    }
  }
  return 0
}

# nets one stage above the leaves: those that feed the buffers in front of the leaf
# gates and leaf buffers
proc above_leaves {port} {
  set tree [ungated_tree $port]
  set leaf_inputs {}
  foreach net $tree {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_leaf_driver [$load getInst]]} {
        dict set leaf_inputs [$net getName] $net
        break
      }
    }
  }
  set above {}
  dict for {name net} $leaf_inputs {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input in $tree} {
        dict set above [$input getName] $input
      }
    }
  }
  dict values $above
}

# each SRAM clock pin gets its own strong buffer on the nearest of those nets, so the
# SRAM is clocked about one gate delay before its registers; the buffer stands halfway
# between the net's nearest load and the pin, so neither wire slows the edge
set clock_buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set macro_clock_buffers {}
set macro_clock_nets {}
# each source of an SRAM clock: its kind (direct: a buffer per pin; gate: a feed buffer per
# SRAM before the SRAM's own clock gates), the buffer, the SRAM clock pins, the first pin's
# place, the clock port, the tap net and the gates
set lead_sources {}
set gate_sources {}
set gate_pins {}
set gate_cells {}
set ::tap_candidates {}
set index 0

# a net's load nearest to a point: the distance and the load's place, in database units; the
# first of equals wins
proc nearest_load {net x y} {
  set best ""
  foreach load [$net getITerms] {
    lassign [centre_of [[$load getInst] getBBox]] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $load_x $load_y]
    }
  }
  return $best
}

# the net one stage above the leaves of a clock port with the load nearest to a point: the net,
# the distance and the load's place, in database units; the first of equals wins. Nets in the
# dict full are passed by
proc nearest_tap {port pin_x pin_y what {full {}}} {
  if {![dict exists $::tap_candidates $port]} {
    dict set ::tap_candidates $port [above_leaves $port]
  }
  set best ""
  foreach net [dict get $::tap_candidates $port] {
    if {[dict exists $full [$net getName]]} continue
    set nearest [nearest_load $net $pin_x $pin_y]
    if {$nearest ne "" && ($best eq "" || [lindex $nearest 0] < [lindex $best 1])} {
      set best [list $net {*}$nearest]
    }
  }
  if {$best eq ""} {
    error "no net one stage above the leaves of $port for $what"
  }
  return $best
}

# the tree buffer that drives a net, or nothing
proc tree_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

# where a source's cells stand: a direct buffer halfway between its tap's nearest load and its
# pin; a feed buffer beside the tree buffer that drives its tap net; a gate three quarters of
# the way from its feed buffer to its pin
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc place_direct {buffer tap_x tap_y pin_x pin_y} {
  place_at $buffer [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]
}
proc place_feed {buffer driver} {
  lassign [centre_of [$driver getBBox]] driver_x driver_y
  place_at $buffer $driver_x $driver_y
  list $driver_x $driver_y
}
proc place_gate {gate feed_x feed_y pin_x pin_y} {
  place_at $gate [expr {($feed_x + 3 * $pin_x) / 4}] [expr {($feed_y + 3 * $pin_y) / 4}]
}

# a tap net takes at most MACRO_CLOCK_TAP_LIMIT macro clock buffers (0: any number), since four
# BUFx16f inputs on one net took its slew to 61.3 ps at SS in run r15
set tap_limit $::env(MACRO_CLOCK_TAP_LIMIT)
set tap_count {}
set full_taps {}
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name port
  set term [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre_of [$term getBBox]] pin_x pin_y
  lassign [nearest_tap $port $pin_x $pin_y $inst_name/$pin_name $full_taps] best best_distance tap_x tap_y
  dict incr tap_count [$best getName]
  if {$tap_limit > 0 && [dict get $tap_count [$best getName]] >= $tap_limit} {
    dict set full_taps [$best getName] 1
  }

  set name "macro_clock_$index"
  set buffer [odb::dbInst_create $block $clock_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $term connect $net
  place_direct $buffer $tap_x $tap_y $pin_x $pin_y
  lappend macro_clock_buffers $name
  lappend macro_clock_nets "${name}_net"
  lappend lead_sources [list direct $name [list $inst_name/$pin_name] $pin_x $pin_y $port [$best getName] {}]
  puts [format "macro clock: %s/%s on %s from %s, %.1f um away" $inst_name $pin_name $name [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# a macro's own clock gates (revision C0) drive its clock pins. Their clock pins take 5.7 fF each,
# against the 2.3 fF of a macro clock buffer, which the nets one stage above the leaves could not
# carry within the clock slew limit; so each macro gets one small buffer on the net that feeds
# the driver of its tap net, standing by that driver, and its gates stand three quarters of the
# way from there to their pins, so that the gate's own wire stays short. The buffer takes the
# place of the tree stage that it skips, and the gate that of the macro clock buffer, so the
# macro keeps about its lead
# revision E0 (MACRO_GATE_FEED) takes the RVT buffer, since its 256x128 store macros, fed from
# the south-west, led their registers by up to 44 ps at SS in run e04, over the 43 ps budget
set gate_feed_cell BUFx6f_ASAP7_75t_L
if {[info exists ::env(MACRO_GATE_FEED)] && $::env(MACRO_GATE_FEED) ne ""} {
  set gate_feed_cell $::env(MACRO_GATE_FEED)
}
set gate_feed_master [$db findMaster $gate_feed_cell]
set gate_feeds {}
foreach entry $macro_clock_gates {
  lassign $entry gate_name inst_name pin_name port
  set gate [$block findInst $gate_name]
  set term [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre_of [$term getBBox]] pin_x pin_y
  if {![dict exists $gate_feeds $inst_name]} {
    lassign [nearest_tap $port $pin_x $pin_y $gate_name] best best_distance

    # the tree buffer that drives the tap net, and the net above it
    set driver [tree_driver $best]
    if {$driver eq ""} {
      error "the tap net [$best getName] of $gate_name has no tree buffer as its driver"
    }
    set higher [[$driver findITerm A] getNet]

    set name "macro_clock_$index"
    incr index
    set buffer [odb::dbInst_create $block $gate_feed_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $higher
    [$buffer findITerm Y] connect $net
    lassign [place_feed $buffer $driver] driver_x driver_y
    lappend macro_clock_buffers $name
    lappend macro_clock_nets "${name}_net"
    dict set gate_feeds $inst_name [list $net $driver_x $driver_y]
    dict set gate_sources $inst_name [list gate $name $pin_x $pin_y $port [$best getName]]
    puts [format "macro clock: %s on %s from %s (above %s), %.1f um away" $inst_name $name [$higher getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }

  lassign [dict get $gate_feeds $inst_name] net feed_x feed_y
  [$gate findITerm CLK] connect $net
  place_gate $gate $feed_x $feed_y $pin_x $pin_y
  lappend macro_clock_buffers $gate_name
  lappend macro_clock_nets [[[$gate findITerm GCLK] getNet] getName]
  dict lappend gate_pins $inst_name $inst_name/$pin_name
  dict lappend gate_cells $inst_name $gate_name
  puts "macro clock: $inst_name/$pin_name on its gate $gate_name"
}
dict for {inst_name source} $gate_sources {
  lassign $source kind name pin_x pin_y port tap_name
  lappend lead_sources [list $kind $name [dict get $gate_pins $inst_name] $pin_x $pin_y $port $tap_name \
    [dict get $gate_cells $inst_name]]
}
if {[info exists ::env(MACRO_CLOCK_LEAD_WINDOW)] && $::env(MACRO_CLOCK_LEAD_WINDOW) ne ""} {
  source $flow_dir/macro_clock_leads.tcl
}
global_connect
set_dont_touch [get_cells $macro_clock_buffers]
set_dont_touch [get_nets $macro_clock_nets]
