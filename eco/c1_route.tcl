set flow_dir [file join [file dirname [info script]] .. flow]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl

# a scratch session read from the patched DEF: every wire that stays is held as special wiring,
# so the router sees it as fixed, and only the patch's nets are routed, on M2 to M5
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set rerouted {}
set branches {}
set listing [open $::env(CHANGED_NETS)]
while {[gets $listing line] >= 0} {
  set kind [lindex $line 0]
  set name [lindex $line 1]
  if {$kind eq "reroute"} {
    lappend rerouted $name
  } else {
    dict set branches $name [lrange $line 2 end]
  }
}
close $listing

# moves a net's wires into special wiring, those above M5 only when above_m5 is set
proc hold_wires {net above_m5} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set lower {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set level [[$via getTopLayer] getRoutingLevel]
      set keep [expr {!$above_m5 || $level > 5}]
      if {$keep} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      set layer [$shape getTechLayer]
      set keep [expr {!$above_m5 || [$layer getRoutingLevel] > 5}]
      if {$keep} {
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      } else {
        lappend lower [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $lower
}

# a net that only gains pins keeps its wires; its new pins go on a scratch net whose pin is
# the net's own wiring on M1 to M5, so the router draws a branch from that wiring to each pin
dict for {name pins} $branches {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block "c1_branch_$name"]
  foreach pin $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $branch
  }
  set lower [hold_wires $net 1]
  if {$lower eq {}} {
    error "c1 route: $name has no wires on M1 to M5 to branch from"
  }
  set bterm [odb::dbBTerm_create $branch "c1_branch_$name"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $lower {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}

# every other net is held whole
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $rerouted || [string match c1_branch_* [$net getName]]} {
    continue
  }
  hold_wires $net 0
  incr held
}
puts "c1 route: $held nets held, [llength $rerouted] routed again, [dict size $branches] branched"

set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set report [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "c1 routing: $violations violations"
write_def $out_dir/routed.def
