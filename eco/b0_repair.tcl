set flow_dir [file join [file dirname [info script]] .. flow]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

read_db $::env(A0_DB)
set ::clock_tree_built 1
read_sdc $::env(B0_SDC_FUNC)
check_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(A0_SPEF_[string toupper $corner])
}
source $flow_dir/layout_modes.tcl
set block [ord::get_db_block]

# frozen: macros, registers, and every cell and net of the clock trees
set frozen_cells [all_registers -cells]
set clock_nets {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    lappend clock_nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend frozen_cells [get_cells -of_objects $pin]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen_cells [sta::db_inst_to_sta $inst]
  }
}
set_dont_touch $frozen_cells
set_dont_touch $clock_nets
set frozen {}
foreach cell $frozen_cells {
  dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
}
puts "frozen: [dict size $frozen] cells, [llength $clock_nets] clock nets"

# the start: each cell's size and place, and each net's pins
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} continue
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# the scan enable tree keeps its buffers, but its nets may now take a buffer for the
# tighter transition limit, since A0 held them only against the placer
unset_dont_touch [get_nets {scan_en scan_en_tree_*_net}]

# fill comes out, and goes back in after routing
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# revision E0 (B0_LOCK_FROZEN = 1): the frozen cells are locked in place through the repair,
# since buffering beside E0's dense channel registers shifted one by two sites in run e03
set locked_frozen {}
if {[info exists ::env(B0_LOCK_FROZEN)] && $::env(B0_LOCK_FROZEN) == 1} {
  foreach name [dict keys $frozen] {
    set inst [$block findInst $name]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend locked_frozen $inst
    }
  }
}

global_route -start_incremental

# transition first, by resizing drivers or buffering long nets
repair_design -slew_margin $::env(B0_SLEW_MARGIN)

# then hold, on the short branches; the margin goes on top of the uncertainty and the repair
# aims just under zero, since with a margin of its own it also pads ends that already meet it
set hold_uncertainty 10
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(B0_HOLD_MARGIN)}] [all_clocks]
repair_timing -hold -hold_margin -0.1 -max_buffer_percent $::env(B0_MAX_BUFFER_PERCENT)
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

foreach inst $locked_frozen {
  $inst setPlacementStatus PLACED
}

# a cell that the repair moved but kept goes back to its place, since B0's [frozen] table keeps
# the place of every cell that is not added or resized (one inverter moved a site in run b0_r16)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {$master eq [[$inst getMaster] getName] && [dict get $start_cells $name] ne [cell_state $inst]} {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}

# only new and resized cells are legalized; the rest stay where A0 put them
set changed_cells {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_state $inst]} {
    if {![$inst isFixed]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# frozen cells must have kept their size and place
foreach name [dict keys $frozen] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict get $start_cells $name] ne [cell_state $inst]} {
    error "frozen cell $name was changed by the repair"
  }
}

# nets whose pins changed, or whose cells were resized or moved, lose their wires
set reroute {}
foreach inst $changed_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set added 0
set resized 0
set moved 0
foreach inst $changed_cells {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    incr moved
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "repair: $added cells added, $resized resized, $moved moved, $removed removed; [dict size $reroute] nets to reroute"

set report [open $out_dir/rerouted_nets.txt w]
dict for {name net} $reroute {
  puts $report $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $report
global_route -end_incremental

source [file join [file dirname [info script]] b0_report.tcl]
write_db $out_dir/repair.odb
