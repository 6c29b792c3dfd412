set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metrics {}

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

# slack by corner and clock
foreach corner $::env(CORNERS) {
  foreach clock {clk_core clk_fe} {
    dict set metrics setup_${corner}_$clock [worst [find_timing_paths -corner $corner -path_group $clock -path_delay max -group_path_count 1]]
    set total 0.0
    set failing [find_timing_paths -corner $corner -path_group $clock -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set metrics tns_${corner}_$clock [format %.1f $total]
    dict set metrics failing_${corner}_$clock [llength $failing]
  }
  dict set metrics hold_$corner [worst [find_timing_paths -corner $corner -path_delay min -group_path_count 1]]
  set failing [find_timing_paths -corner $corner -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  dict set metrics hold_failing_$corner [llength $failing]
}

# cells and area, taps and fill aside
set cells 0
set area 0.0
set slvt 0
set macro_area 0.0
set other_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set other_area [expr {$other_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $cell]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set metrics cells $cells
dict set metrics cell_area_um2 [format %.1f $area]
dict set metrics utilization_pct [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]
dict set metrics slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set metrics hold_cells $hold_cells
dict set metrics hold_area_pct [format %.2f [expr {100 * $hold_area / $area}]]

set out [open $out_dir/metrics.tsv w]
dict for {key value} $metrics {
  puts $out "$key\t$value"
  puts "report: $key $value"
}
close $out

foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_$corner.rpt
}
report_clock_latency -digits 1 > $out_dir/clock_latency.rpt
report_clock_skew -digits 1 > $out_dir/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
