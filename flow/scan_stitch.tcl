set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7

# clock domain of a clock pin: back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop whose output reaches this net through buffers and inverters only, if any
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by domain
set domain_of {}
set flops {clk_core {} clk_fe {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_core clk_fe}} {
    error "scan flop [$inst getName] is clocked from no clock port ('$port')"
  }
  dict set domain_of [$inst getName] $port
  dict lappend flops $port $inst
}

# a first synchronizer stage takes its D straight from a flop of the other clock
set first_stage {}
foreach {name port} $domain_of {
  set inst [$block findInst $name]
  set from [source_flop [[$inst findITerm D] getNet]]
  if {$from ne "" && [dict exists $domain_of [$from getName]] && [dict get $domain_of [$from getName]] ne $port} {
    dict set first_stage $name 1
  }
}

# stitching order: a serpentine over bands 10 um high
set band [expr {10 * $dbu}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set chains [list [serpentine [dict get $flops clk_fe]]]
set core_order [serpentine [dict get $flops clk_core]]
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}

# no chain ends on a first synchronizer stage: the nearest other flop takes the end
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  for {set index $end} {$index >= 0 && [dict exists $first_stage [[lindex $chain $index] getName]]} {incr index -1} {}
  if {$index < 0 && $end >= 0} {
    error "a scan chain holds only first synchronizer stages: [lmap inst $chain {$inst getName}]"
  }
  if {$index >= 0 && $index != $end} {
    set tail [lindex $chain $end]
    lset chain $end [lindex $chain $index]
    lset chain $index $tail
  }
  lappend ordered $chain
}

# SI from scan_in or the previous QN, scan_out from the last QN in place of its tie cell
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
set chain_index 0
foreach chain $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set clock [expr {$chain_index == 0 ? "clk_fe" : "clk_core"}]
  if {![llength $chain]} {
    puts $report "$chain_index\t$clock\t0\t-\t-"
    incr chain_index
    continue
  }

  set previous [$scan_in getNet]
  foreach inst $chain {
    set term [$inst findITerm SI]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set tie_terms [expr {$tie_net eq "NULL" ? {} : [$tie_net getITerms]}]
  if {[llength $tie_terms] == 1 && [[lindex $tie_terms 0] isOutputSignal] && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex $tie_terms 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $report "$chain_index\t$clock\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  incr chain_index
}

# the order of every chain, for the shift simulation
puts $report ""
set chain_index 0
foreach chain $ordered {
  foreach inst $chain {
    puts $report "$chain_index\t[$inst getName]"
  }
  incr chain_index
}
close $report
puts "scan stitch: chain lengths [lmap chain $ordered {llength $chain}], [dict size $first_stage] first synchronizer stages kept off the chain ends"
