source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(TGX_BLOCK_DIR)/setup.tcl
source $::env(TGX_BLOCK_DIR)/branches.tcl
source $::env(TGX_BLOCK_DIR)/route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A chain of pads between a net and the given loads, beside the net's
# driver or beside the first load. A pad beside a leaf buffer leaves the
# net to the leaf almost as it was.
proc add_pads {load_names count name beside} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads [lmap load $load_names {$block findITerm $load}]
  if {[lsearch -exact $loads NULL] >= 0} {
    error "a load of $name is not in the database"
  }
  for {set index 0} {$index < $count} {incr index} {
    set inst [expr {$beside eq "driver" ? [driver_of [[lindex $loads 0] getNet]] : [[lindex $loads 0] getInst]}]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::pad_buffer -net [[[lindex $loads 0] getNet] getName] \
      -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_$index -net_name ${name}_${index}_out
  }
}

# PADS
global_route -start_incremental
source [file join $::env(RESULTS_DIR) clock_eco_pads.tcl]

# Only the new pads move to legal sites.
set fixed {}
foreach inst [$block getInsts] {
  if {![string match eco_pad_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -allow_congestion

file mkdir $::env(TGX_SECOND_ROUTE)
orfs_write_db [file join $::env(TGX_SECOND_ROUTE) 5_1_grt.odb]
file copy -force [file join $::env(RESULTS_DIR) 5_1_grt.sdc] [file join $::env(TGX_SECOND_ROUTE) 5_1_grt.sdc]
