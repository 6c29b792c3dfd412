source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

set corner $::env(CORNERS)
read_spef -corner $corner $::env(TIMING_SPEF)

# setup is read at the slow corner and hold at the fast one
switch $corner {
  slow { set delay max }
  fast { set delay min }
  default { error "loop timing reads the slow or the fast corner, not $corner" }
}

source [file join [file dirname [info script]] loop_stages.tcl]

puts "loop_corner\t$corner\t[expr {$delay eq "max" ? "setup" : "hold"}]"
set failures [loop_stages]

if {$failures} {
  error "$failures loop stages have no timed path"
}
puts "loop timing: [expr {$delay eq "max" ? "setup" : "hold"}] at $corner read on every stage"
