utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(TGX_BLOCK_DIR)/route.tcl

# GLOBAL ROUTE
# The stock stage ends with an incremental reroute that refuses any overflow
# left (GRT-0116). The centre column between the context and log stores
# keeps some, which the detailed router takes, so the top runs its own.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# CLOCK ARRIVALS
# The clock stage's estimates ran 95 to 140 ps early against the routed
# tree, and unevenly, while global route came within about 10 ps.
foreach {label pattern} {gates u_gate_*.u_cell/CLK partitions u_port*/clk_core srams *.u_macro/clk} {
  set arrivals [lmap pin [get_pins $pattern] {get_property $pin arrival_max_rise}]
  utl::report [format "Core clock at %d %s: %.1f to %.1f ps" [llength $arrivals] $label \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set arrivals {}
foreach pin [all_registers -clock [get_clocks core] -clock_pins] {
  if {![string match u_port* [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
utl::report [format "Core clock at %d top registers: %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# SETUP ON GLOBAL-ROUTE PARASITICS
# Routed wires here run 1.35 times their Steiner length, and twice on the
# register answers through the centre, so placement's estimate was 570 ps
# optimistic there while global route's came within 65 ps of extraction.
# Setup repair on it took -769 ps to -135 ps in about two minutes.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
