# the solver's column loop, stage by stage: the worst path of each stage, with its slack, start and end.
# the sourcing script sets ::delay (max or min) and may set ::loop_corner to time one corner of several.

# registers and the two matrix register files, by name
set cells {}
foreach cell [concat [all_registers -cells] [get_cells {u_matrix_mem*.u_ram}]] {
  dict set cells [get_full_name $cell] $cell
}

proc matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set hits [dict filter $::cells key $pattern]
    if {![dict size $hits]} {
      error "no register matches $pattern"
    }
    set found [dict merge $found $hits]
  }
  dict values $found
}

# functional data pins, or the scan input pins for the chain hops
proc endpoints {patterns {kind data}} {
  set pins {}
  foreach cell [matching $patterns] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin is_clock]} continue
      if {$kind eq "chain" && $name ne "SI"} continue
      if {$kind eq "data" && $name in {SI SE}} continue
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no $kind pin lies on $patterns"
  }
  return $pins
}

proc stage {label cycle from to {kind data}} {
  set corner_args [expr {[info exists ::loop_corner] ? [list -corner $::loop_corner] : {}}]
  set paths [find_timing_paths {*}$corner_args -from [matching $from] -to [endpoints $to $kind] -path_delay $::delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "loop_stage\t$label\t$cycle\tnone\t-\t-"
    incr ::failures
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "loop_stage\t%s\t%s\t%.1f\t%s\t%s" $label $cycle [get_property $path slack] $start $end]
}

proc loop_stages {} {
  set ::failures 0
  # slot pipeline of the pivot job, by the cycle in which each stage ends, from its issue in X
  # to its result in P = X + 6
  stage "issue" "X" {u_chol.u_issue.* u_chol.u_scale.*} {u_chol.u_issue.slot_* u_chol.u_issue.mtx_r*}
  stage "register-file read address" "X + 1" {u_chol.u_issue.*} {u_matrix_mem*.u_ram}
  stage "register-file read data" "X + 2" {u_matrix_mem*.u_ram} {u_chol.*}
  stage "complex multiply, partial products" "X + 3" {u_chol.operand_*} {u_chol.u_cmul.*}
  stage "complex multiply, final add" "X + 4" {u_chol.u_cmul.rr_* u_chol.u_cmul.ii_* u_chol.u_cmul.ri_* u_chol.u_cmul.ir_* u_chol.u_cmul.negate_*} {u_chol.u_cmul.p_*}
  stage "accumulator" "X + 5" {u_chol.u_cmul.p_* u_chol.acc_*} {u_chol.acc_*}
  stage "job result" "P + 1" {u_chol.acc_* u_chol.snap_* u_chol.result_*} {u_chol.u_rsqrt.* u_chol.u_scale.* u_chol.snap_*}

  # reciprocal square root, cycles from the pivot's result in P
  stage "pivot clamp" "P + 2" {u_chol.u_rsqrt.pivot_reg* u_chol.u_rsqrt.valid*} {u_chol.u_rsqrt.clamped* u_chol.u_rsqrt.clamp*}
  stage "normalize" "P + 3" {u_chol.u_rsqrt.clamped* u_chol.u_rsqrt.valid*} {u_chol.u_rsqrt.normalized* u_chol.u_rsqrt.shift*}
  stage "seed table" "P + 4" {u_chol.u_rsqrt.normalized* u_chol.u_rsqrt.valid*} {u_chol.u_rsqrt.seed*}
  stage "Newton multiplies" "P + 5 to P + 10" {u_chol.u_rsqrt.seed* u_chol.u_rsqrt.normalized* u_chol.u_rsqrt.u_*} {u_chol.u_rsqrt.u_*}
  stage "Newton round" "P + 11" {u_chol.u_rsqrt.u_correction.* u_chol.u_rsqrt.seed* u_chol.u_rsqrt.valid*} {u_chol.u_rsqrt.mantissa*}

  # scaling and the write of the first entry
  stage "scale, partial products" "P + 12" {u_chol.u_rsqrt.* u_chol.u_scale.*} {u_chol.u_scale.u_scale_re.*_part* u_chol.u_scale.u_scale_im.*_part*}
  stage "scale, final add" "P + 13" {u_chol.u_scale.u_scale_re.*_part* u_chol.u_scale.u_scale_im.*_part*} {u_chol.u_scale.u_scale_re.product* u_chol.u_scale.u_scale_im.product*}
  stage "write back" "P + 14" {u_chol.u_scale.* u_chol.u_rsqrt.*} {u_chol.write_* u_chol.mtx_wen* u_chol.u_issue.written_*}
  stage "register-file write" "P + 15" {u_chol.write_* u_chol.mtx_wen*} {u_matrix_mem*.u_ram}

  # chain hops into the solver registers, which share their flops with the loop
  stage "scan chain hops" "-" {u_chol.*} {u_chol.*} chain
  return $::failures
}
