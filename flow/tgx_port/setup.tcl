source $::env(TGX_FLOW)/lib/geometry.tcl
source $::env(TGX_FLOW)/lib/pins.tcl
source $::env(TGX_FLOW)/lib/scan.tcl

# SCAN
# Chain 0 shifts on core and chain 1 on link, so no chain mixes clocks.
set ::scan_chains {{0 core} {1 link}}
set ::sync_first_stage {*stage1*}
