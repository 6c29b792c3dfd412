# revision D0: the symbol store's two registered hops, measured on a placed or routed database.
# Hop 1 runs from each symbol-store macro's rd_out pins to the channel registers that take them
# (u_corr.channel), hop 2 from those registers to the next registers on their paths (the
# RB-record queue). Each hop's length is the Manhattan distance from the start pin (hop 1) or
# register (hop 2) to the capturing register, the longest of each macro's paths.
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(HOPS_DB)
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc pin_point {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "hops: no pin $name"
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc inst_of_pin {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return ""
  }
  sta::sta_to_db_inst [lindex $cells 0]
}

set out [open $::env(HOPS_OUT) w]
puts $out "macro\thop\tpaths\tlongest_um\tworst_slack_ps\tto_ports_or_macros"
set worst_hop {1 0.0 2 0.0}
foreach macro [lsort [lmap cell [get_cells u_sym_mem*.u_ram] {get_full_name $cell}]] {
  set firsts {}
  foreach hop {1 2} {
    if {$hop == 1} {
      set paths [find_timing_paths -from [get_pins $macro/rd_out*] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -from [get_cells $firsts] -path_delay max -group_path_count 5000 -endpoint_path_count 1]
    }
    set longest 0.0
    set slack ""
    set count 0
    set other 0
    foreach path $paths {
      set start [get_property $path startpoint]
      # a path that ends at a port (the last flop of a scan chain) or a macro is no register
      # hop; it is counted apart
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} {
        incr other
        continue
      }
      set end_inst [inst_of_pin $end]
      if {$end_inst eq "" || $end_inst eq "NULL"} {
        error "hops: no instance in the database for [get_full_name $end]"
      }
      if {[[$end_inst getMaster] isBlock]} {
        incr other
        continue
      }
      incr count
      if {$hop == 1} {
        lassign [pin_point [get_full_name $start]] sx sy
        lappend firsts [$end_inst getName]
      } else {
        lassign [centre_of [inst_of_pin $start]] sx sy
      }
      lassign [centre_of $end_inst] ex ey
      set length [expr {(abs($ex - $sx) + abs($ey - $sy)) / $dbu}]
      set longest [expr {max($longest, $length)}]
      set path_slack [get_property $path slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    if {!$count} {
      error "hops: no register path of hop $hop from $macro"
    }
    puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%d" $macro $hop $count $longest $slack $other]
    dict set worst_hop $hop [expr {max([dict get $worst_hop $hop], $longest)}]
    set firsts [lsort -unique $firsts]
  }
}
close $out
puts [format "hops: longest hop 1 %.1f um, hop 2 %.1f um" [dict get $worst_hop 1] [dict get $worst_hop 2]]
