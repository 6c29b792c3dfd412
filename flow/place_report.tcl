set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# slack by clock at the slow corner
set metrics {}
foreach clock {clk_core clk_fe} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  dict set metrics wns_$clock [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  dict set metrics tns_$clock [format %.1f $total]
  dict set metrics failing_$clock $failing
}
dict set metrics hold_ideal [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# cells, area and the Vt mix, taps aside
set cells 0
set area 0.0
set slvt 0
set flops 0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set metrics cells $cells
dict set metrics sequential $flops
dict set metrics cell_area_um2 [format %.1f $area]
dict set metrics macro_area_um2 [format %.1f $macro_area]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics utilization_pct [format %.1f [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]
dict set metrics slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

set out [open $out_dir/metrics.tsv w]
dict for {key value} $metrics {
  puts $out "$key\t$value"
}
close $out
dict for {key value} $metrics {
  puts "placement: $key $value"
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area > $out_dir/area.rpt
