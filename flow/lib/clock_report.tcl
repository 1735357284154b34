source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_block $::env(TGX_DB) $::env(TGX_SDC)

# PARASITICS
# A routed database is extracted, a placed one estimated.
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

# TREES
# Insertion is the mean of early and late arrival at each register's clock
# pin, as sign-off measures it.
set corner $::env(TGX_CORNER)
set out [open [file join $::env(TGX_OUT) clocks_$corner.txt] w]
puts $out [format "%-6s %-6s %8s %8s %8s %8s %7s" corner clock sinks min_ps mean_ps max_ps skew_ps]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {name time} $corners {
      lappend times [expr {$time * 1e12}]
    }
  }
  set times [lsort -real $times]
  set total [tcl::mathop::+ {*}$times]
  puts $out [format "%-6s %-6s %8d %8.1f %8.1f %8.1f %7.1f" $corner $clock [llength $times] \
    [lindex $times 0] [expr {$total / [llength $times]}] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# SLACK
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  puts $out [format "%-6s %-5s WNS %8.1f ps, TNS %10.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [expr {$slack * 1e12}] [expr {$tns * 1e12}]]
}
close $out

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins}
report_checks -path_delay min -fields {slew cap input_pins}
