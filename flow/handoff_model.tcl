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
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set early {}
  set late {}
  set middle 0.0
  foreach pin [all_registers -clock_pins -clock $name] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    lappend early $min
    lappend late $max
    set middle [expr {$middle + ($min + $max) / 2.0}]
  }
  if {![llength $late]} {
    error "no clock pin of $name was found"
  }
  puts [format "insertion %s %s: %d clock pins, %.1f to %.1f ps, mean %.1f ps" $name $corner [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$middle / [llength $late]}]]
}
