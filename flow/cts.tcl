set flow_dir [file dirname [info script]]
set out_dir $::env(STAGE_DIR)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FUNC)
source $flow_dir/layout_modes.tcl

# sram inputs
source $flow_dir/macro_inputs.tcl
detailed_placement

# test_mode is constant in both modes, so repair passes its nets by unless it is freed
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# sram clock pins come off before the tree is built and go back on their own buffers; where a
# clock gate of the RTL drives the pin (revision C0), the gate's clock input comes off instead
# and the gate takes the buffer's place
set block [ord::get_db_block]
set macro_clock_pins {}
set macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || ![get_property [sta_pin $term] is_clock]} continue
    set net [$term getNet]
    set gate ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gate [$load getInst]
      }
    }
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      set port [[lindex [[$gate_clock getNet] getBTerms] 0] getName]
      lappend macro_clock_gates [list [$gate getName] [$inst getName] [[$term getMTerm] getName] $port]
      $gate_clock disconnect
      continue
    }
    set port [[lindex [[$term getNet] getBTerms] 0] getName]
    lappend macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] $port]
    $term disconnect
  }
}

# clock trees
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -apply_ndr none {*}$::env(CTS_ARGS)
source $flow_dir/macro_clocks.tcl

# unit branches (revision E0): the builder groups clock gates by place alone, so the gates of one
# pipeline can part several levels above their registers, and the derates on the levels that
# they do not share turn into skew on its paths. Each entry of CTS_UNIT_BRANCHES, one or more
# units joined by commas, gets a tree buffer of its own on the input net of the one above most of
# its gates, with leaves of the builder's size that drive its gates alone
if {[info exists ::env(CTS_UNIT_BRANCHES)]} {
  proc driver_of {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getInst]
      }
    }
    return ""
  }

  proc centre_of_cells {cells} {
    set x 0
    set y 0
    foreach cell $cells {
      set box [$cell getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
  }

  # halves along the longer side of the group until each half fits one leaf
  proc split_gates {gates size} {
    if {[llength $gates] <= $size} {
      return [list $gates]
    }
    set places [lmap gate $gates {list $gate {*}[centre_of_cells [list $gate]]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap place [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places] {lindex $place 0}]
    set half [expr {([llength $sorted] + 1) / 2}]
    concat [split_gates [lrange $sorted 0 [expr {$half - 1}]] $size] [split_gates [lrange $sorted $half end] $size]
  }

  # late arrivals at some pins, by name
  proc arrivals {pins} {
    set found {}
    foreach pin $pins {
      dict set found $pin [get_property [get_pins $pin] arrival_max_rise]
    }
    return $found
  }

  proc input_names {net {others {}}} {
    set names {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [$term getInst] ni $others} {
        lappend names [$term getName]
      }
    }
    return $names
  }

  estimate_parasitics -placement
  set branch_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  set branch_cells {}
  set branch_nets {}
  set kept {}
  foreach entry $::env(CTS_UNIT_BRANCHES) {
    set units [split $entry ,]

    # gates whose registers all lie in these units, through the builder's buffers behind them
    set gates {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set registers 0
      set inside 0
      set nets [list [[$inst findITerm GCLK] getNet]]
      for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach load [[lindex $nets $index] getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
            lappend nets [[$cell getFirstOutput] getNet]
            continue
          }
          incr registers
          foreach unit $units {
            if {[string match "$unit.*" [$cell getName]]} {
              incr inside
              break
            }
          }
        }
      }
      if {$registers && $inside == $registers} {
        lappend gates $inst
      }
    }
    if {[llength $gates] < 2} {
      error "$entry has [llength $gates] clock gates of its own, too few for a branch"
    }

    # the builder's leaves of these gates, their largest load and the tree buffers above them
    set leaves {}
    set parents {}
    set leaf_size 0
    foreach gate $gates {
      set leaf [driver_of [[$gate findITerm CLK] getNet]]
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "clock gate [$gate getName] of $entry has no tree buffer as its driver"
      }
      dict set leaves [$leaf getName] $leaf
      set leaf_size [expr {max($leaf_size, [llength [[[$leaf findITerm Y] getNet] getITerms]] - 1)}]
      set parent [driver_of [[$leaf findITerm A] getNet]]
      if {$parent eq ""} {
        error "the leaf [$leaf getName] of $entry hangs on the clock port"
      }
      dict incr parents [$parent getName]
    }
    set parent [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]]
    set feed [[$parent findITerm A] getNet]

    # arrivals that the branch would move: at the gates, at the loads of the cell that drives
    # the feed net, and at the loads that stay on the builder's leaves
    set name "branch_[string map {. _} [lindex $units 0]]"
    set gate_pins [lmap gate $gates {string cat [$gate getName] /CLK}]
    dict set kept "clkbuf_$name" [arrivals $gate_pins]
    set feed_driver [driver_of $feed]
    if {$feed_driver ne "" && ![dict exists $kept [$feed_driver getName]]} {
      dict set kept [$feed_driver getName] [arrivals [input_names $feed]]
    }
    dict for {leaf_name leaf} $leaves {
      set pins [input_names [[$leaf findITerm Y] getNet] $gates]
      if {[llength $pins] && ![dict exists $kept $leaf_name]} {
        dict set kept $leaf_name [arrivals $pins]
      }
    }

    # the branch's own buffer beside that tree buffer, and its leaves
    set root [odb::dbInst_create $block $branch_master "clkbuf_$name"]
    set root_net [odb::dbNet_create $block "clknet_$name"]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $feed
    [$root findITerm Y] connect $root_net
    lappend branch_cells "clkbuf_$name"
    lappend branch_nets "clknet_$name"
    set groups [split_gates $gates $leaf_size]
    set leaf_cells {}
    foreach group $groups {
      set leaf_name "${name}_[llength $leaf_cells]"
      set leaf [odb::dbInst_create $block $branch_master "clkbuf_$leaf_name"]
      set leaf_net [odb::dbNet_create $block "clknet_$leaf_name"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $root_net
      [$leaf findITerm Y] connect $leaf_net
      foreach gate $group {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $leaf_net
      }
      $leaf setLocation {*}[centre_of_cells $group]
      $leaf setPlacementStatus PLACED
      lappend leaf_cells $leaf
      lappend branch_cells "clkbuf_$leaf_name"
      lappend branch_nets "clknet_$leaf_name"
    }
    # at the centre of its leaves, so that its net reaches each leaf by the shortest way and the
    # leaves' input slew stays inside the clock check's 60 ps; the feed net carries the distance
    $root setLocation {*}[centre_of_cells $leaf_cells]
    $root setPlacementStatus PLACED

    # the builder's leaves left without a load go; the others keep their own loads' arrival
    set removed 0
    dict for {leaf_name leaf} $leaves {
      set out [[$leaf findITerm Y] getNet]
      if {[llength [$out getITerms]] > 1} continue
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $out
      dict unset kept $leaf_name
      incr removed
    }
    puts "unit branch: [llength $gates] clock gates of $entry on [llength $groups] leaves of clkbuf_$name beside\
      [$parent getName], taken from [dict size $leaves] leaves, $removed of them removed"
  }

  # each branch buffer, and each builder's cell whose load the branches changed, takes the size
  # of CTS_BUFFERS that keeps the mean arrival at its gates or at its other loads closest to what
  # it was, so that the branch keeps the unit's insertion and the rest of the tree its balance;
  # cells nearer the root go first, and loads that were removed are left out
  estimate_parasitics -placement
  set order [lmap cell_name [dict keys $kept] {list [get_property [get_pins $cell_name/A] arrival_max_rise] $cell_name}]
  foreach pair [lsort -real -index 0 $order] {
    set cell_name [lindex $pair 1]
    set before [dict filter [dict get $kept $cell_name] script {pin arrival} {llength [get_pins -quiet $pin]}]
    if {![dict size $before]} continue
    set target [expr {[tcl::mathop::+ {*}[dict values $before]] / [dict size $before]}]
    set first [get_property [get_cells $cell_name] ref_name]
    set best ""
    foreach master $::env(CTS_BUFFERS) {
      replace_cell $cell_name $master
      estimate_parasitics -placement
      set now [arrivals [dict keys $before]]
      set miss [expr {abs([tcl::mathop::+ {*}[dict values $now]] / [dict size $now] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    replace_cell $cell_name [lindex $best 0]
    estimate_parasitics -placement
    puts [format "unit branch: %s from %s to %s, %.1f ps from the mean arrival of %d loads before (%.1f ps)" \
      $cell_name $first [lindex $best 0] [lindex $best 1] [dict size $before] $target]
  }
  set_dont_touch [get_cells $branch_cells]
  set_dont_touch [get_nets $branch_nets]

  # the branch nets' worst input slew on the placement estimate, which routing raises
  foreach net_name $branch_nets {
    set worst 0.0
    foreach term [[$block findNet $net_name] getITerms] {
      if {![$term isInputSignal]} continue
      set worst [expr {max($worst, [get_property [get_pins [$term getName]] slew_max])}]
    }
    puts [format "unit branch: %s, worst input slew %.1f ps on the placement estimate" $net_name $worst]
  }
}

detailed_placement

# double width and spacing on every tree net above the leaves
create_ndr -name clock_double -width *2 -spacing *2
set ruled 0
foreach port {clk_core clk_fe} {
  foreach net [ungated_tree $port] {
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_double -net [$net getName]
      incr ruled
    }
  }
}
puts "clock rule: $ruled trunk nets"
report_cts -out_file $out_dir/cts.rpt

# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
check_constraints
source $flow_dir/layout_modes.tcl

# cells that feed the sram pins keep their size and threshold from here on
source $flow_dir/macro_feeders.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

check_macros
check_supplies

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
source $flow_dir/stage_report.tcl
