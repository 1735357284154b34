source $::env(TGX_BLOCK_DIR)/setup.tcl
source $::env(TGX_BLOCK_DIR)/trunk.tcl

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement. A
# quick one without timing is enough to order the chains by location.
global_placement -density $::env(PLACE_DENSITY)

# RETURN REGISTERS
# Each port's gated registers go to the band under its partition, in the
# order of the first placement across the width, and stay fixed there, so
# that each gate's tree stays short. Left to the placer they sit with the
# shared units at the centre, up to 300 um from their gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_top [expr {$die_height - $::env(PORT_HEIGHT) - $::gate_row_gap - 4.32}]
set port_pitch [expr {$::env(PORT_WIDTH) + $::env(PORT_CHANNEL)}]
dict for {port members} $::return_registers {
  set x0 [expr {$::env(TOP_MARGIN) + $port * $port_pitch + 1.0}]
  set per_row [expr {int(($::env(PORT_WIDTH) - 2.0) / $::return_pitch)}]
  set ordered [lsort -real -index 0 [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]]
  set index 0
  foreach entry $ordered {
    set x [expr {$x0 + ($index % $per_row) * $::return_pitch}]
    set y [expr {$band_top - ($index / $per_row) * 0.54}]
    [lindex $entry 1] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr index
  }
}
detailed_placement
dict for {port members} $::return_registers {
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
}
utl::report "Return registers fixed under their partitions: [llength [concat {*}[dict values $::return_registers]]]"

scan_stitch $::scan_chains $::sync_first_stage
