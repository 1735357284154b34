source $::env(TGX_FLOW)/lib/geometry.tcl
source $::env(TGX_FLOW)/lib/pins.tcl
source $::env(TGX_FLOW)/lib/scan.tcl

# SCAN
# The partitions carry chains 0 to 15. The top's own flops form chain 16 on
# core, gated branches included, and chain 17 on apb.
set ::scan_chains {{16 core} {17 apb}}
set ::sync_first_stage {*stage1*}

# FLOORPLAN
set ::keepout_size {45.0 35.0}
set ::channel_height 12.0
