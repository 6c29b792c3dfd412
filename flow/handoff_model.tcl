source [file join [file dirname [info script]] setup.tcl]
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "a timing view is written with one corner loaded, not $corner"
}
read_spef -corner $corner $::env(HANDOFF_SPEF)

set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)

# insertion delay from the clock port to every register and SRAM clock pin, with the mean
# taken midway between early and late arrival, as the port budgets count it
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sinks {}
  foreach net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock] || [dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $sinks]} {
    error "no clock pin of $name was found"
  }
  set early {}
  set late {}
  set middle 0.0
  set macro_pins 0
  dict for {pin_name pin} $sinks {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    lappend early $min
    lappend late $max
    set middle [expr {$middle + ($min + $max) / 2.0}]
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      incr macro_pins
    }
  }
  puts [format "insertion %s %s: %d clock pins (%d on SRAMs), %.1f to %.1f ps, mean %.1f ps" $name $corner \
    [dict size $sinks] $macro_pins [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {$middle / [dict size $sinks]}]]
}
