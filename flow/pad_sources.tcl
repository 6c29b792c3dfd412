read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# bumps: 16 um pads on a 50 um grid for each rail, VSS half a pitch off VDD in both
# directions, the pattern centred on the die; only pads wholly on the die count
set pad 16.0
set pitch 50.0
set inset 2.0
set centre_x [expr {$die_w / 2}]
set centre_y [expr {$die_h / 2}]
set origin {VDD {-12.5 -12.5} VSS {12.5 12.5}}

proc grid_points {first limit pitch half} {
  set start [expr {$first - $pitch * floor(($first - $half) / $pitch)}]
  set points {}
  for {set at $start} {$at + $half <= $limit} {set at [expr {$at + $pitch}]} {
    lappend points $at
  }
  return $points
}

# each pad feeds the M9 straps of its own net that run under it, at points 4 um apart
set toml {}
foreach net_name {VDD VSS} {
  set vsrc [open $::env(VSRC_DIR)/$net_name.vsrc w]
  set volts [expr {$net_name eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0}]
  lassign [dict get $origin $net_name] offset_x offset_y
  set xs [grid_points [expr {$centre_x + $offset_x}] $die_w $pitch [expr {$pad / 2}]]
  set ys [grid_points [expr {$centre_y + $offset_y}] $die_h $pitch [expr {$pad / 2}]]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set points {}
  set pads 0
  foreach x $xs {
    foreach y $ys {
      set fed 0
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2} continue
        set strap_x [expr {($x0 + $x1) / 2}]
        for {set along [expr {$y - $pad / 2 + $inset}]} {$along <= $y + $pad / 2 - $inset} {set along [expr {$along + 4}]} {
          if {$along < $y0 || $along > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $along]
          puts $vsrc [format "%.3f, %.3f, 1.0, %s" $strap_x $along $volts]
          set fed 1
        }
      }
      if {!$fed} {
        error "the $net_name pad at ($x, $y) lies over none of its M9 straps"
      }
      incr pads
    }
  }
  close $vsrc
  puts "pads: $pads on $net_name, [llength $points] source points"
  lappend toml "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(SOURCES_TOML) w]
puts $out [join $toml \n]
close $out
puts [join $toml \n]
