source [file join [file dirname [info script]] flat_setup.tcl]

proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  format %.1f [expr {$seconds * 1e12}]
}

# SLACK
foreach {side check} {max setup min hold} {
  record $check worst [ps [sta::worst_slack_cmd $side]]
  record $check tns [ps [sta::total_negative_slack_cmd $side]]
  record $check failing [sta::endpoint_violation_count $side]

  # Five worst overall
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 4] {
    incr rank
    record $check path $rank [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [$end pin]]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $::env(TGX_OUT) $check.rpt]
}

record end
close $summary
