source $::env(TGX_BLOCK_DIR)/setup.tcl

# SCAN ENABLE
# Case analysis holds scan_en constant in both modes, so repair skips its net
# and leaves every scan flop's SE on the port. It is lifted for one repair to
# build a buffer tree, and the constraints read below set it again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)

# PORT BUDGETS ON THE BUILT TREE
# With the tree in place the port delays count from the registers' mean
# clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TGX_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
