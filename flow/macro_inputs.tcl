set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc sta_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# one RVT buffer by each SRAM data, address and enable pin, so the net into the pin is
# a short one from a strong driver; tied pins are constant and keep their tie cell
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_width [[$db findMaster $buffer_cell] getWidth]
set gap [expr {round(0.2 * $dbu)}]
set macro_buffers {}
set tied_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set pin [sta_pin $term]
    if {[get_property $pin is_clock]} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is not connected"
    }
    set driver [net_driver $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied_pins
      continue
    }
    set pin_box [$term getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {([$pin_box xMin] + [$pin_box xMax]) / 2 > $middle} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - $buffer_width}]
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_input -net_name macro_input]
    lappend macro_buffers [get_full_name $buffer]
  }
}

set_dont_touch [get_cells $macro_buffers]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $macro_buffers] -filter "direction == output"]]
puts "macro inputs: [llength $macro_buffers] buffers, $tied_pins tied pins left alone"
source [file join [file dirname [info script]] macro_feeders.tcl]
