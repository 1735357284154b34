# CORE CLOCK TRUNK
# Built by hand before placement and fixed, so that the cells around it
# leave room for it. The pin's buffer drives one buffer in the centre
# channel between partitions, which feeds a binary tree of two half and four
# quarter buffers across the width, each in a channel. Each quarter buffer
# drives the gates of the two partitions beside it, the descriptor gate sits
# beside port 3's and the log gate beside port 4's, so every gate input is
# four buffers from the pin. The ungated top's sinks wait on a branch of
# their own until the clock step moves them onto the quarter buffers.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set centre [expr {$die_width / 2}]
set port_pitch [expr {$::env(PORT_WIDTH) + $::env(PORT_CHANNEL)}]
set row_bottom [expr {$die_height - $::env(PORT_HEIGHT)}]

set trunk_cell [$db findMaster $::trunk_buffer]
set gate_buffer_cell [$db findMaster $::gate_buffer]

# A free spot on the rows nearest to (x, y), searched outwards one site at a
# time, so that taps and cells already fixed are never overlapped.
proc free_spot {master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set reach [expr {20 * $dbu}]

  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && abs([$box xMin] - $target_x) < $reach + [$box getDX] && abs([$box yMin] - $target_y) < $reach + [$box getDY]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance_y [expr {abs([$box yMin] - $target_y)}]
    if {$distance_y > 4 * $dbu} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($target_x - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width < $reach} {incr step} {
      set found {}
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if {$x0 < $candidate + $width && $x1 > $candidate && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne {}} {
        set cost [expr {abs($found - $target_x) + $distance_y}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $found [$box yMin] [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site near ($x, $y) for [$master getName]"
  }
  return [lrange $best 1 end]
}

proc fix_at {inst x y} {
  lassign [free_spot [$inst getMaster] $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
}

# A new buffer that takes over the given loads of a net, driven from that
# net, and fixed near (x, y).
proc split_net {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  fix_at $buffer $x $y
  return $buffer
}

proc output_of {inst} {
  return [[$inst findITerm Y] getNet]
}

# Repeaters evenly along a straight stretch from (x0, y0) to (x1, y1), at
# most ::trunk_span apart. Extraction gives the trunk's M6 wire several times
# the resistance of the flow's estimate, and a 170 um stretch from one driver
# took about 150 ps on the first routed top. Returns the last repeater's net.
proc stretch {net x0 y0 x1 y1 name} {
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::trunk_span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [split_net $net {} $master ${name}_$index \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set net [output_of $repeater]
  }
  return $net
}

# GATES
# Each partition's gate sits in the clock channel under the partition's
# clock pin, with its buffer beside it. The descriptor and log gates stand
# next to ports 3 and 4, on the same quarter buffers.
set gate_row [expr {$row_bottom - $::gate_row_gap}]

# The trunk's buffers stand in the channels 10.8 um above the partitions'
# south edge, so that its wires run east to west on M6 over the partitions,
# where the top routes nothing else. Along the clock channel under the
# partitions, the router sent the trunk's centre net down to the die's south
# edge and back (312 ps of slew) and the gate inputs spread 70 ps.
set trunk_row [expr {$row_bottom + 10.8}]
set gates {}
for {set port 0} {$port < 8} {incr port} {
  set x [expr {$::env(TOP_MARGIN) + $port * $port_pitch + $::env(PORT_WIDTH) / 2}]
  dict set gates port$port $x
}
dict set gates desc [expr {[dict get $gates port3] + 3.0}]
dict set gates log [expr {[dict get $gates port4] - 3.0}]

set gate_clock_pins {}
dict for {region x} $gates {
  set icg [$block findInst "u_gate_${region}.u_cell"]
  if {$icg eq "NULL"} {
    error "no clock gate u_gate_${region}.u_cell"
  }
  fix_at $icg [expr {$x - 1.0}] $gate_row
  set gated [[$icg findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  split_net $gated $loads $gate_buffer_cell gate_buffer_$region [expr {$x + 0.5}] $gate_row
  dict set gate_clock_pins $region [$icg findITerm CLK]
}

# TREE FROM THE PIN
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set ungated_loads {}
foreach iterm [$root_net getITerms] {
  if {[lsearch -exact [dict values $gate_clock_pins] $iterm] < 0} {
    lappend ungated_loads $iterm
  }
}

set pin_y [expr {[[$clock_port getBBox] yMax] / double($dbu)}]
set rise [split_net $root_net [$root_net getITerms] $trunk_cell trunk_rise $centre [expr {$pin_y + 1.0}]]
set rise_net [stretch [output_of $rise] $centre [expr {$pin_y + 1.0}] $centre $trunk_row trunk_rise_repeater]
set centre_buffer [split_net $rise_net {} $trunk_cell trunk_centre $centre $trunk_row]

set quarter_pins {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set pins [list [dict get $gate_clock_pins port[expr {2 * $quarter}]] [dict get $gate_clock_pins port[expr {2 * $quarter + 1}]]]
  if {$quarter == 1} {
    lappend pins [dict get $gate_clock_pins desc]
  }
  if {$quarter == 2} {
    lappend pins [dict get $gate_clock_pins log]
  }
  lappend quarter_pins $pins
}

foreach half {0 1} {
  set half_x [expr {([dict get $gates port[expr {4 * $half + 1}]] + [dict get $gates port[expr {4 * $half + 2}]]) / 2}]
  set half_net [stretch [output_of $centre_buffer] $centre $trunk_row $half_x $trunk_row trunk_half${half}_repeater]
  set half_buffer [split_net $half_net {} $trunk_cell trunk_half$half $half_x $trunk_row]
  foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set quarter_x [expr {([dict get $gates port[expr {2 * $quarter}]] + [dict get $gates port[expr {2 * $quarter + 1}]]) / 2}]
    set pins [lindex $quarter_pins $quarter]
    foreach pin $pins {
      $pin disconnect
    }
    set quarter_net [stretch [output_of $half_buffer] $half_x $trunk_row $quarter_x $trunk_row trunk_quarter${quarter}_repeater]
    set quarter_buffer [split_net $quarter_net {} $trunk_cell trunk_quarter$quarter $quarter_x $trunk_row]
    foreach pin $pins {
      $pin connect [output_of $quarter_buffer]
    }
  }
}

# UNGATED TOP
# One net from the pin's buffer for placement. The clock step splits it by
# column once the sinks are placed.
foreach iterm $ungated_loads {
  $iterm disconnect
}
set ungated_root [split_net [output_of $rise] {} $gate_buffer_cell trunk_ungated [expr {$centre + 2.0}] [expr {$pin_y + 1.0}]]
foreach iterm $ungated_loads {
  $iterm connect [output_of $ungated_root]
}

# DESCRIPTOR STORES
# A balanced tree of its own from the descriptor gate's buffer, along the
# band above the SRAMs: one buffer at the centre, two halves and four
# quarters, each quarter feeding a leaf buffer above each of its two stores'
# clock pins. The tree builder puts macros on a tree of their own that
# chains buffers across the width and reached a 550 ps slew at the outer
# stores. A quarter that drove both pins itself was routed 128 um for 49 um
# of span, partly on M2, and gave store 3's pin 145 ps of slew at TT.
set desc_net [output_of [$block findInst gate_buffer_desc]]
set store_pins {}
foreach iterm [$desc_net getITerms] {
  if {![$iterm isOutputSignal]} {
    regexp {u_desc_ram([0-9])} [[$iterm getInst] getName] -> store
    dict set store_pins $store $iterm
    $iterm disconnect
  }
}
if {[dict size $store_pins] != 8} {
  error "the descriptor gate drives [dict size $store_pins] stores, not 8"
}
set store_row [expr {$::desc_tree_row}]
proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set quarter_x {}
foreach quarter {0 1 2 3} {
  lappend quarter_x [expr {([pin_x [dict get $store_pins [expr {2 * $quarter}]]] + [pin_x [dict get $store_pins [expr {2 * $quarter + 1}]]]) / 2}]
}
set half_x [list [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}] [expr {([lindex $quarter_x 2] + [lindex $quarter_x 3]) / 2}]]
# The gate's buffer is the small one that every gate drives, so a strong
# buffer beside it takes the 70 um down to the tree's root.
lassign [[$block findInst gate_buffer_desc] getLocation] drive_x drive_y
set desc_drive [split_net $desc_net {} $trunk_cell desc_tree_drive [expr {$drive_x / double($dbu) + 2.0}] $gate_row]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set desc_root [split_net [output_of $desc_drive] {} $trunk_cell desc_tree_root $root_x $store_row]
foreach half {0 1} {
  set half_net [stretch [output_of $desc_root] $root_x $store_row [lindex $half_x $half] $store_row desc_tree_half${half}_repeater]
  set half_buffer [split_net $half_net {} $trunk_cell desc_tree_half$half [lindex $half_x $half] $store_row]
  foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set quarter_buffer [split_net [output_of $half_buffer] {} $trunk_cell desc_tree_quarter$quarter [lindex $quarter_x $quarter] $store_row]
    foreach store [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
      set pin [dict get $store_pins $store]
      set leaf [split_net [output_of $quarter_buffer] {} $trunk_cell desc_tree_leaf$store [pin_x $pin] $store_row]
      $pin connect [output_of $leaf]
    }
  }
}

# LOG STORE
# The log gate stands under port 4, about 55 um from the log store's clock
# pin, and its pads drive from there. A leaf buffer above the pin keeps the
# SRAM's load off that wire, where the last pad gave the pin 117 ps of slew
# at TT.
set log_net [output_of [$block findInst gate_buffer_log]]
set log_pins {}
foreach iterm [$log_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend log_pins $iterm
  }
}
if {[llength $log_pins] != 1 || ![string match u_log_ram* [[[lindex $log_pins 0] getInst] getName]]} {
  error "the log gate drives [llength $log_pins] pins, not the log store's clock alone"
}
set log_pin [lindex $log_pins 0]
$log_pin disconnect
set log_leaf [split_net $log_net {} $trunk_cell log_tree_leaf [pin_x $log_pin] $store_row]
$log_pin connect [output_of $log_leaf]

# RETURN REGISTERS
# The registers on each port's gate, listed here and placed in the band
# under the partition after the first placement.
set ::return_registers {}
for {set port 0} {$port < 8} {incr port} {
  set members {}
  foreach iterm [[output_of [$block findInst gate_buffer_port$port]] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst getName] ne "u_port$port"} {
      lappend members $inst
    }
  }
  dict set ::return_registers $port $members
}

global_connect
utl::report "Clock trunk: [llength [dict keys $gates]] gates, [llength $ungated_loads] ungated sinks"
