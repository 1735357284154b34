source $::env(TGX_BLOCK_DIR)/setup.tcl

scan_replace scan_en
