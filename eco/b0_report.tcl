# the stage figures of the A0 flow: slack, failing endpoints, cells, Vt and hold buffers
source $flow_dir/stage_report.tcl
set figures $metrics

# setup at the registers of the solver, whose column loop shares endpoints with hold fixes
set worst ""
foreach path [find_timing_paths -corner slow -path_delay max -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match u_chol.* $endpoint]} continue
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
  }
}
dict set figures setup_chol_slow [expr {$worst eq "" ? "over 100" : [format "%.1f at %s" $worst $worst_endpoint]}]

# hold endpoints within the repair margin at the fast corner, with their start points
if {"fast" in $::env(CORNERS)} {
  set report [open $out_dir/hold_near.txt w]
  set near 0
  foreach path [find_timing_paths -corner fast -path_delay min -slack_max $::env(B0_HOLD_MARGIN) -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%7.1f  %s  from %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
    incr near
  }
  close $report
  dict set figures hold_within_margin $near
}

source [file join [file dirname [info script]] transition.tcl]

set report [open $out_dir/b0_metrics.tsv w]
dict for {key value} $figures {
  puts $report "$key\t$value"
  puts "b0 report: $key $value"
}
close $report
