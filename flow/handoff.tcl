source [file join [file dirname [info script]] setup.tcl]
read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)

# abstract with the pins on their own layers and every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# fill, decap and tap masters, which have supply pins alone
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals] && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  error "no fill, decap or tap master was found"
}

# every instance with its supplies, for the top's LVS
write_verilog -include_pwr_gnd $out/${design}_pg.v

# the logic alone, for timing and simulation
write_verilog -remove_cells $physical $out/$design.v

# pin sides and supply straps, for the log
set block [ord::get_db_block]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [[lindex [$bterm getBPins] 0] getBoxes] {[$box getTechLayer] getName}]]
    puts "supply [$bterm getName] on $layers, [llength [[lindex [$bterm getBPins] 0] getBoxes]] straps"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set die [$block getDieArea]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  dict incr sides "$side [$layer getName]"
}
dict for {side count} $sides {
  puts "pins $side: $count"
}
puts "left out of $design.v: [llength $physical] fill, decap and tap masters"
