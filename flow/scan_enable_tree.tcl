set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
set leaf_fanout 12
set branch_fanout 8

# split sinks {x y term} by the wider spread into as few groups as fit, each near the limit
proc split_sinks {sinks limit} {
  set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_sinks [lrange $sorted $cut end] $limit]
}

# a placed buffer on net NAME_net that takes over the sinks {x y term} and is fed from source
proc tree_buffer {name master x y sinks source} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    set term [lindex $sink 2]
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  return [$buffer findITerm A]
}

proc term_place {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# one buffer for each group, at the group's centre, then the same one level up
set root [[$block findBTerm scan_en] getNet]
set sinks {}
foreach term [$root getITerms] {
  if {[$term isInputSignal]} {
    lappend sinks [concat [term_place $term] [list $term]]
  }
}
set sink_count [llength $sinks]
set level 0
set buffers 0
set tree_cells {}
set tree_nets [list [$root getName]]
set limit $leaf_fanout
while {[llength $sinks] > $branch_fanout} {
  set parents {}
  set group_index 0
  foreach group [split_sinks $sinks $limit] {
    set name "scan_en_tree_${level}_$group_index"
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    lappend parents [list $x $y [tree_buffer $name $buffer_master $x $y $group $root]]
    lappend tree_cells $name
    lappend tree_nets "${name}_net"
    incr group_index
    incr buffers
  }
  set sinks $parents
  set limit $branch_fanout
  incr level
}

# the top of the tree spreads over the die, so the port drives a single strong buffer by its
# pin, which drives the top level; from the port alone that net reached 134 ps at SS
set name scan_en_tree_root
set pin_box [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
tree_buffer $name [$db findMaster BUFx12f_ASAP7_75t_R] $x $y $sinks $root
lappend tree_cells $name
lappend tree_nets "${name}_net"
incr buffers
global_connect

# the timing-driven placer would take the tree apart and rebuffer the net as a chain,
# since scan_en is constant in both modes and nothing times it
if {[llength $tree_cells]} {
  set_dont_touch [get_cells $tree_cells]
}
set_dont_touch [get_nets $tree_nets]
puts "scan enable tree: $sink_count pins under $buffers buffers in $level levels"
