proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc estimate {} {
  if {[routed]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc eco_round {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set wired [routed]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
  estimate
  report_worst_slack -max
  report_worst_slack -min

  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  }
  if {$wired} {
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
  if {$wired} {
    global_route -end_incremental
    detailed_route
  }

  estimate
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
