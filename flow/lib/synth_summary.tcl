foreach lef $::env(TGX_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return -1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set input [open $::env(TGX_NETLIST)]
set text [read $input]
close $input

set counts [dict create cells 0 buffers 0 flops 0]
set areas [dict create cells 0.0 buffers 0.0 scan 0.0]
set blocks {}
foreach {line cell} [regexp -all -inline -line {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\($} $text] {
  set area [master_area $cell]
  if {$area < 0 || [[$db findMaster $cell] isBlock]} {
    dict incr blocks $cell
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match BUF* $cell]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell -> drive flavour]} {
    dict incr counts flops
    set twin [master_area SDFHx${drive}_ASAP7_75t_$flavour]
    dict set areas scan [expr {[dict get $areas scan] + $twin - $area}]
  }
}

set target $::env(TGX_UTILIZATION)
set scan_area [expr {[dict get $areas cells] + [dict get $areas scan]}]
puts [format "cells            %8d" [dict get $counts cells]]
puts [format "logic cells      %8d  (buffers aside)" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts [format "buffers          %8d" [dict get $counts buffers]]
puts [format "flops            %8d" [dict get $counts flops]]
puts [format "cell area        %10.1f um2" [dict get $areas cells]]
puts [format "logic area       %10.1f um2  (buffers aside)" [expr {[dict get $areas cells] - [dict get $areas buffers]}]]
puts [format "area after scan  %10.1f um2" $scan_area]
puts [format "core at %2.0f%%      %10.1f um2" [expr {100 * $target}] [expr {$scan_area / $target}]]
dict for {cell count} $blocks {
  puts [format "blocks           %8d  %s" $count $cell]
}
