source $::env(TGX_BLOCK_DIR)/setup.tcl

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement. A
# quick one without timing is enough to order the chains by location.
global_placement -density $::env(PLACE_DENSITY)

scan_stitch $::scan_chains $::sync_first_stage
