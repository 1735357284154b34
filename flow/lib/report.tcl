source [file join [file dirname [info script]] load.tcl]
load_block $::env(TGX_DB) $::env(TGX_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open [file join $::env(TGX_OUT) placed.txt] w]

# SIZE
set counts [dict create flops 0 buffers 0 inverters 0 logic 0 taps 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  switch -glob $name {
    SDF* - DFF* { dict incr counts flops }
    BUF* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    default { dict incr counts logic }
  }
}
set cells [expr {[dict get $counts flops] + [dict get $counts buffers] + [dict get $counts inverters] + [dict get $counts logic]}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - [dict get $areas macros]}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $free_area}]

puts $out "Level: $::env(TGX_LEVEL), [file tail $::env(TGX_DB)]"
puts $out [format "Standard cells %d: %d flops, %d buffers, %d inverters, %d other logic (%d taps aside)" \
  $cells [dict get $counts flops] [dict get $counts buffers] [dict get $counts inverters] [dict get $counts logic] [dict get $counts taps]]
puts $out [format "Logic cells, buffers aside: %d" [expr {$cells - [dict get $counts buffers]}]]
puts $out [format "Macros and blocks: %d (%.1f um2)" [dict get $counts macros] [dict get $areas macros]]
puts $out [format "Cell area %.1f um2, taps %.1f um2, core %.1f um2, free of macros %.1f um2" \
  [dict get $areas cells] [dict get $areas taps] $core_area $free_area]
puts $out [format "Utilization %.1f%%" $utilization]
puts $out [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]

# TIMING
puts $out [format "Setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $out [format "Hold WNS %.1f ps (ideal clocks)" [sta::worst_slack -min]]

set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path endpoint_clock]]]
}
puts $out "Worst setup paths (slack ps, clock, startpoint -> endpoint):"
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  lassign $path slack start end clock
  puts $out [format "  %8.1f  %-6s %s -> %s" $slack $clock $start $end]
}

set details [file join $::env(TGX_OUT) paths.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $details
report_clock_min_period >> $details

close $out

# CONGESTION
# A global route of the placement as it stands, routed and not written back.
set_routing_layers -signal M2-$::env(TGX_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TGX_TOP_LAYER) 0.25
global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file [file join $::env(TGX_OUT) congestion.rpt]

# PICTURE
# The DEF serves only the picture, which klayout draws without the supply grid.
write_def [file join $::env(TGX_OUT) placed.def]
