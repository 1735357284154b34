source $::env(TGX_BLOCK_DIR)/setup.tcl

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
