source $::env(TGX_BLOCK_DIR)/setup.tcl

# PORT BUDGETS ON THE BUILT TREE
# With the tree in place the port delays count from the registers' mean
# clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TGX_SDC)
estimate_parasitics -placement

# TRUNK REPORT
# Arrival at the input and output of every regional gate: 230 ps at the
# inputs with 20 ps of spread, and 30 ps of spread at the outputs.
set trunk [open [file join $::env(REPORTS_DIR) trunk.txt] w]
foreach side {CLK GCLK} {
  set arrivals {}
  foreach gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $side"]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts $trunk [format "%-24s %-5s %7.1f ps" [get_full_name $gate] $side $arrival]
  }
  puts $trunk [format "%s spread %.1f ps" $side [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
close $trunk

# REPAIR
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
