# revision D0 (CHANNEL_REGISTERS = 1): the registers at each symbol-store macro's pins stand in
# its channel. A register whose D is driven by one of the macro's pins, or whose output drives
# one, is put at the height of that pin, in the first free column from the macro's pin edge,
# and held (FIRM) through global placement (release_channel_registers frees it for the
# legalizer). The read data's paths have about 700 ps of slack, so the timing-driven placer
# alone pulled them up to 87 um from their macro (run d02), where the floorplan registers
# them in the channel and again at the RB-record queue.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set ::channel_register_names {}

proc channel_register_of {term} {
  # the register at the far end of a pin's net, if the net joins the pin to one register
  set net [$term getNet]
  if {$net eq "NULL"} { return "" }
  set found ""
  foreach other [$net getITerms] {
    if {$other eq $term} continue
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set pin [[$other getMTerm] getName]
    if {([$term isOutputSignal] && $pin eq "D") || ([$term isInputSignal] && $pin in {Q QN})} {
      set found $inst
    }
  }
  return $found
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_sym_mem* [$inst getName]]} continue
  set box [$inst getBBox]
  # pins face east (MY) or west; the channel lies beyond the pin edge
  set east [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$east ? [$box xMax] + round(0.2 * $dbu) : [$box xMin] - round(0.2 * $dbu)}]
  set used {}
  set entries {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set register [channel_register_of $term]
    if {$register eq "" || [lsearch -exact $::channel_register_names [$register getName]] >= 0} continue
    lappend ::channel_register_names [$register getName]
    set pin_box [$term getBBox]
    lappend entries [list $register [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry register pin_y
    set row [expr {max(0, min(round(double($pin_y - [$core yMin]) / $row_height), round(double([$box yMax] - [$core yMin]) / $row_height) - 1))}]
    set width [[$register getMaster] getWidth]
    set column_x [expr {[dict exists $used $row] ? [dict get $used $row] : $edge}]
    if {$east} {
      set x [expr {$column_x}]
      dict set used $row [expr {$x + $width}]
    } else {
      set x [expr {$column_x - $width}]
      dict set used $row $x
    }
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    $register setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $register setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $register setPlacementStatus FIRM
    incr placed
  }
}
puts "channel registers: $placed registers fixed in the symbol store's channels"

proc release_channel_registers {} {
  set block [ord::get_db_block]
  foreach name $::channel_register_names {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
