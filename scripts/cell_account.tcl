source [file join [file dirname [info script]] .. flow setup.tcl]
set out_dir $::env(ACCOUNT_DIR)
file mkdir $out_dir
set log [open $out_dir/cell_account.log w]

proc say {text} {
  puts $text
  puts $::log $text
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# the synthesis netlist: names, cells and area
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set synth_cell {}
set synth_area {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set synth_cell [$inst getName] [$master getName]
  dict set synth_area [$inst getName] [master_area $master]
}

# the stage in which each instance first appears, and its cell after the floorplan
set first_stage {}
set last_stage {}
set floorplan_cell {}
foreach {stage variable} {floorplan FLOORPLAN_DB placed PLACED_DB cts CTS_DB route ROUTE_DB final FINAL_DB} {
  ord::clear
  read_db $::env($variable)
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    dict set last_stage $name $stage
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name [expr {[dict exists $synth_cell $name] ? "synthesis" : $stage}]
    }
    if {$stage eq "floorplan"} {
      dict set floorplan_cell $name [[$inst getMaster] getName]
    }
  }
  say [format "stage %-9s %7d instances" $stage [dict size $seen]]
}
set block [ord::get_db_block]

# rules: class, stage of first appearance, instance name, cell; each instance must
# match exactly one
set rules {
  synthesized     synthesis          {.}                                 {^(?!TIE|fake)}
  sram            synthesis          {.}                                 {^fake}
  tie             synthesis          {.}                                 {^TIE}
  tie             placed             {\.}                                {^TIE}
  tap             floorplan          {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}  {^TAPCELL}
  scan_enable     placed             {^scan_en_tree_(\d+_\d+|root)$}     {^BUF}
  port            placed             {^(input|output)\d+$}               {^BUF}
  port            placed             {^test_mode_buffer\d*$}             {^BUF}
  placement       placed             {^rebuffer\d+$}                     {^(BUF|INV|CKINV)}
  placement       {placed cts route} {^load_slew\d+$}                    {^(BUF|INV|CKINV)}
  sram_input      cts                {^macro_input\d+$}                  {^BUF}
  sram_clock      cts                {^macro_clock_\d+$}                 {^BUF}
  clock_tree      cts                {^clkbuf_}                          {^(BUF|INV|CKINV)}
  setup           {placed cts route} {^remap\d+$}                        {.}
  setup           {cts route}        {^rebuffer\d+$}                     {^(BUF|INV|CKINV)}
  hold            {cts route}        {^hold\d+$}                         {^(BUF|INV|CKINV|HB)}
  fill            final              {^FILLER_}                          {^(FILLER|DECAP)}
  spare           placed             {^spare_g\d+_}                      {.}
}

set class_of {}
set unclassified {}
set ambiguous {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set stage [dict get $first_stage $name]
  set matches {}
  foreach {class stages name_pattern cell_pattern} $rules {
    if {$stage in $stages && [regexp -- $name_pattern $name] && [regexp -- $cell_pattern $cell]} {
      lappend matches $class
    }
  }
  if {[llength $matches] == 1} {
    dict set class_of $name [lindex $matches 0]
  } elseif {![llength $matches]} {
    lappend unclassified "$name $cell $stage"
  } else {
    lappend ambiguous "$name $cell $stage ([join $matches {, }])"
  }
}

# synthesized cells: kept, changed by the flow at the floorplan (scan swap, reset bypass),
# resized in drive or changed in threshold voltage alone
proc cell_stem {cell} {
  regsub {_ASAP7_75t_(R|L|SL)$} $cell {} stem
  return $stem
}
set rows {}
set row_of {}
proc count {row area change} {
  global rows
  if {![dict exists $rows $row]} {
    dict set rows $row {0 0.0 0.0}
  }
  lassign [dict get $rows $row] instances total delta
  dict set rows $row [list [incr instances] [expr {$total + $area}] [expr {$delta + $change}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $class_of $name]} continue
  set class [dict get $class_of $name]
  set cell [[$inst getMaster] getName]
  set area [master_area [$inst getMaster]]
  set change $area
  if {[dict exists $synth_cell $name]} {
    set change [expr {$area - [dict get $synth_area $name]}]
  }
  set row $class
  if {$class eq "synthesized"} {
    set original [dict get $synth_cell $name]
    set placed_cell [dict get $floorplan_cell $name]
    if {$placed_cell ne $original} {
      set row synthesized_swapped
    } elseif {$cell eq $original} {
      set row synthesized_kept
    } elseif {[cell_stem $cell] eq [cell_stem $original]} {
      set row synthesized_vt
    } else {
      set row synthesized_resized
    }
  } elseif {$class eq "tie"} {
    set row [expr {[dict exists $synth_cell $name] ? "tie_synthesized" : "tie_copied"}]
  } elseif {$class eq "placement"} {
    set row [expr {[string match rebuffer* $name] ? "placement_global" : "placement_repair"}]
  }
  dict set row_of $name $row
  count $row $area $change
}

# synthesized cells that the flow removed, by the stage that removed them
set removed 0
set removed_area 0.0
set removed_by {}
set next_stage {floorplan placed placed cts cts route route final}
dict for {name cell} $synth_cell {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    set removed_area [expr {$removed_area + [dict get $synth_area $name]}]
    set stage [expr {[dict exists $last_stage $name] ? [dict get $next_stage [dict get $last_stage $name]] : "floorplan"}]
    dict incr removed_by "$stage [cell_stem $cell]"
  }
}

# table: cell rows first, then what the cell area leaves out
set labels {
  synthesized_kept     "Synthesized, cell kept"
  synthesized_swapped  "Synthesized, scan swap or reset bypass"
  synthesized_resized  "Synthesized, resized"
  synthesized_vt       "Synthesized, threshold voltage only"
  removed              "Synthesized, removed"
  placement_global     "Repair in or right after global placement"
  placement_repair     "Repair for slew, load and fanout"
  setup                "Setup repair (rebuilt logic, and buffers after the tree)"
  hold                 "Hold buffers"
  clock_tree           "Clock tree buffers"
  sram_clock           "SRAM clock buffers"
  sram_input           "SRAM input buffers"
  scan_enable          "Scan enable tree"
  spare                "Spare cells (revision C0)"
  port                 "Port buffers"
  tie_synthesized      "Tie cells, synthesized"
  tie_copied           "Tie cells, copied by repair"
  tap                  "Taps"
  fill                 "Fill and decap"
  sram                 "SRAMs"
}
set cell_rows {synthesized_kept synthesized_swapped synthesized_resized synthesized_vt removed placement_global
  placement_repair setup hold clock_tree sram_clock sram_input scan_enable spare port tie_synthesized tie_copied}
set other_rows {tap fill sram}
dict set rows removed [list -$removed [expr {-$removed_area}] [expr {-$removed_area}]]

set synth_cells 0
set synth_total 0.0
dict for {name cell} $synth_cell {
  if {![string match fake* $cell]} {
    incr synth_cells
    set synth_total [expr {$synth_total + [dict get $synth_area $name]}]
  }
}

set line "======================================== ========= =========== ============"
set table [list $line [format "%-40s %9s %11s %12s" Class Instances "Area (um2)" "Added (um2)"] $line]
set cell_count 0
set cell_area 0.0
set added_area 0.0
foreach row $cell_rows {
  lassign [expr {[dict exists $rows $row] ? [dict get $rows $row] : {0 0.0 0.0}}] instances area change
  if {$row ne "removed"} {
    incr cell_count $instances
    set cell_area [expr {$cell_area + $area}]
  }
  set added_area [expr {$added_area + $change}]
  lappend table [format "%-40s %9d %11.1f %12.1f" [dict get $labels $row] $instances $area $change]
}
lappend table [format "%-40s %9d %11.1f %12.1f" "Cells" $cell_count $cell_area $added_area]
lappend table [format "%-40s %9d %11.1f %12s" "Synthesis netlist" $synth_cells $synth_total ""]
foreach row $other_rows {
  lassign [expr {[dict exists $rows $row] ? [dict get $rows $row] : {0 0.0 0.0}}] instances area change
  lappend table [format "%-40s %9d %11.1f %12s" [dict get $labels $row] $instances $area ""]
}
lappend table $line
set rst [open $out_dir/cell_account.rst w]
puts $rst [join $table \n]
close $rst
foreach text $table {
  say $text
}
foreach stage {floorplan placed cts route} {
  set cells {}
  dict for {key instances} $removed_by {
    if {[lindex $key 0] eq $stage} {
      dict set cells [lindex $key 1] $instances
    }
  }
  if {[dict size $cells]} {
    set listed [lmap {cell instances} [lrange [lsort -stride 2 -index 1 -integer -decreasing $cells] 0 9] {format "%s %d" $cell $instances}]
    say "removed in stage $stage: [tcl::mathop::+ {*}[dict values $cells]] synthesized cells ([join $listed {, }])"
  }
}
say [format "cell area %.1f um2 against %.1f um2 from synthesis, %+.1f %%" $cell_area $synth_total [expr {100 * ($cell_area / $synth_total - 1)}]]

# the largest added class: where its cells are, by the net and unit that they buffer
set largest ""
set largest_area 0.0
foreach row {placement_global placement_repair setup hold clock_tree sram_clock sram_input scan_enable port tie_copied} {
  if {[dict exists $rows $row] && [lindex [dict get $rows $row] 1] > $largest_area} {
    set largest $row
    set largest_area [lindex [dict get $rows $row] 1]
  }
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc unit_of {name} {
  expr {[regexp {^(u_\w+)\.} $name -> unit] ? $unit : ""}
}

proc is_added_buffer {inst} {
  global class_of
  set name [$inst getName]
  expr {[dict exists $class_of $name] && [dict get $class_of $name] ni {synthesized tie sram}
    && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]}
}

# an added buffer or inverter traces back through other added ones to the synthesized cell
# or port whose net it carries
proc source_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst getFirstInput] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [$net getName] port port]
    }
    set inst [$driver getInst]
    if {![is_added_buffer $inst]} {
      return [list [$net getName] [$inst getName] [[$inst getMaster] getName]]
    }
  }
  error "no source within 64 stages for [$inst getName]"
}

# synthesis names only registers and macros by their unit, so a flat name takes the unit
# that most of the nearest registers and macros downstream belong to
proc unit_downstream {net} {
  set units {}
  set nets [list $net]
  set seen {}
  for {set index 0} {$index < [llength $nets] && $index < 2000 && ![dict size $units]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[unit_of $name] ne ""} {
        dict incr units [unit_of $name]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  if {![dict size $units]} {
    return "top"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0
}

set by_net {}
set by_unit {}
set by_driver_cell {}
set by_cell {}
set unit_of_net {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $row_of $name] || [dict get $row_of $name] ne $largest} continue
  dict incr by_cell [[$inst getMaster] getName]
  lassign [source_of $inst] net_name driver driver_cell
  dict incr by_net $net_name
  dict incr by_driver_cell [regsub {_ASAP7_75t_(R|L|SL)$} $driver_cell {}]
  if {![dict exists $unit_of_net $net_name]} {
    if {$driver eq "port"} {
      set unit port
    } elseif {[unit_of $driver] ne ""} {
      set unit [unit_of $driver]
    } else {
      set unit [unit_downstream [$block findNet $net_name]]
    }
    dict set unit_of_net $net_name $unit
  }
  dict incr by_unit [dict get $unit_of_net $net_name]
}

proc top {counts length} {
  lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 [expr {2 * $length - 1}]
}

set nets_by_size {}
dict for {net_name instances} $by_net {
  dict incr nets_by_size [expr {$instances > 4 ? "5 or more" : $instances}]
}
say ""
say [format "largest added class: %s, %d instances, %.1f um2, on %d nets" [dict get $labels $largest] \
  [tcl::mathop::+ {*}[dict values $by_cell]] $largest_area [dict size $by_net]]
foreach {size nets} [lsort -stride 2 -index 0 $nets_by_size] {
  say [format "  nets with %-9s added cells %6d" $size $nets]
}
foreach {cell instances} [top $by_cell 10] {
  say [format "  cell        %-28s %6d" $cell $instances]
}
foreach {cell instances} [top $by_driver_cell 10] {
  say [format "  driven by   %-28s %6d" $cell $instances]
}
foreach {unit instances} [top $by_unit 10] {
  say [format "  unit        %-28s %6d" $unit $instances]
}
foreach {net_name instances} [top $by_net 10] {
  say [format "  net         %-28s %6d  %s" $net_name $instances [dict get $unit_of_net $net_name]]
}

# every instance in exactly one class
set unclassified_groups {}
foreach entry $unclassified {
  lassign $entry name cell stage
  regsub {\d+$} $name {} prefix
  dict incr unclassified_groups "$prefix $stage"
}
dict for {group instances} $unclassified_groups {
  say "unclassified group $group: $instances"
}
foreach entry [lrange $unclassified 0 49] {
  say "unclassified $entry"
}
foreach entry [lrange $ambiguous 0 49] {
  say "ambiguous $entry"
}
say "cell account: [dict size $class_of] instances classified, [llength $unclassified] unclassified, [llength $ambiguous] in more than one class"
close $log
if {[llength $unclassified] || [llength $ambiguous]} {
  exit 1
}
